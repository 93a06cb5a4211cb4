// One multiply lane: operand select, a * conj(b) and rounding to 24 bits.
module tansy_mac_lane
    import tansy_arithmetic_pkg::*;
(
    input  logic               clk,
    input  logic [2:0]         a_select,           // 0 to 5 basis term, 6 error, 7 aligned feedback
    input  logic [2:0]         b_select,           // 0 to 5 basis term, 6 aligned feedback, 7 lag feedback
    input  logic [143:0]       basis_terms,
    input  logic [23:0]        error_term,
    input  logic [23:0]        aligned_feedback,
    input  logic [23:0]        lag_feedback,
    output logic signed [23:0] product_re,
    output logic signed [23:0] product_im
);

    // L1 OPERAND SELECT
    logic [23:0] a_operand;
    logic [23:0] b_operand;
    logic [23:0] a_choice;
    logic [23:0] b_choice;

    always_comb begin
        case (a_select)
            3'd6: a_choice = error_term;
            3'd7: a_choice = aligned_feedback;
            default: a_choice = basis_terms[24*a_select +: 24];
        endcase
    end

    always_comb begin
        case (b_select)
            3'd6: b_choice = aligned_feedback;
            3'd7: b_choice = lag_feedback;
            default: b_choice = basis_terms[24*b_select +: 24];
        endcase
    end

    always_ff @(posedge clk) begin
        a_operand <= a_choice;
        b_operand <= b_choice;
    end

    // L2 PRODUCTS IN CARRY-SAVE FORM
    // Each complex part is a sum of two 12x12 products. Their 24 partial-product rows are
    // reduced to a sum and a carry row, and the carry-propagate add waits for L3. The sums take
    // 25 columns, and the constants are cut to them.
    localparam int WIDTH = 25;

    localparam row_t      RE_OFFSET = low_columns(-row_total(dot_rows('0, '0, '0, '0, 1'b0)), WIDTH);
    localparam rows_t     RE_USED = dot_rows('1, '1, '1, '1, 1'b0) ^ dot_rows('0, '0, '0, '0, 1'b0);
    localparam rows_t     RE_CONSTANT = constant_rows(RE_USED, RE_OFFSET, 24);
    localparam schedule_t RE_SCHEDULE = reduction(row_count(RE_USED, RE_OFFSET, 24));
    localparam row_t      IM_OFFSET = low_columns(-row_total(dot_rows('0, '0, '0, '0, 1'b1)), WIDTH);
    localparam rows_t     IM_USED = dot_rows('1, '1, '1, '1, 1'b1) ^ dot_rows('0, '0, '0, '0, 1'b1);
    localparam rows_t     IM_CONSTANT = constant_rows(IM_USED, IM_OFFSET, 24);
    localparam schedule_t IM_SCHEDULE = reduction(row_count(IM_USED, IM_OFFSET, 24));

    logic [11:0]      a_re;
    logic [11:0]      a_im;
    logic [11:0]      b_re;
    logic [11:0]      b_im;
    row_t             re_first_products [0:ROW_LIMIT-1];
    row_t             re_second_products [0:ROW_LIMIT-1];
    row_t             im_first_products [0:ROW_LIMIT-1];
    row_t             im_second_products [0:ROW_LIMIT-1];
    row_t             re_addends [0:ROW_LIMIT-1];
    row_t             im_addends [0:ROW_LIMIT-1];
    row_t [1:0]       reduced_re;
    row_t [1:0]       reduced_im;
    logic [WIDTH-1:0] save_re;
    logic [WIDTH-1:0] carry_re;
    logic [WIDTH-1:0] save_im;
    logic [WIDTH-1:0] carry_im;

    assign a_re = a_operand[23:12];
    assign a_im = a_operand[11:0];
    assign b_re = b_operand[23:12];
    assign b_im = b_operand[11:0];

    tansy_partial_products #(.FIRST(0), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_re_first (.x(24'(a_re)), .y(14'(b_re)), .rows(re_first_products));
    tansy_partial_products #(.FIRST(12), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_re_second (.x(24'(a_im)), .y(14'(b_im)), .rows(re_second_products));
    tansy_partial_products #(.FIRST(0), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_im_first (.x(24'(a_im)), .y(14'(b_re)), .rows(im_first_products));
    tansy_partial_products #(.FIRST(12), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b1)) u_im_second (.x(24'(a_re)), .y(14'(b_im)), .rows(im_second_products));

    for (genvar row = 0; row < ROW_LIMIT; row++) begin : gen_addends
        assign re_addends[row] = re_first_products[row] | re_second_products[row] | RE_CONSTANT[row];
        assign im_addends[row] = im_first_products[row] | im_second_products[row] | IM_CONSTANT[row];
    end

    tansy_carry_save #(.SCHEDULE(RE_SCHEDULE)) u_re_reduction (.rows(re_addends), .sum(reduced_re[0]), .carry(reduced_re[1]));
    tansy_carry_save #(.SCHEDULE(IM_SCHEDULE)) u_im_reduction (.rows(im_addends), .sum(reduced_im[0]), .carry(reduced_im[1]));

    always_ff @(posedge clk) begin
        save_re <= WIDTH'(reduced_re[0]);
        carry_re <= WIDTH'(reduced_re[1]);
        save_im <= WIDTH'(reduced_im[0]);
        carry_im <= WIDTH'(reduced_im[1]);
    end

    // L3 COMPLEX SUMS
    // The real part reaches 2**23 when all four components are -2048, so the sums are 25 bits
    // and rnd(v, 1) brings them to 24. The carry row has a zero in bit 0, so v is odd exactly
    // when the save row is, and only an odd v rounds up, by one when v is not negative. Both
    // halves v[24:1] and v[24:1] + 1 are formed side by side and the sign picks one.
    logic [23:0] half_re;
    logic [23:0] half_im;
    logic [23:0] half_re_plus;
    logic [23:0] half_im_plus;

    assign half_re = save_re[24:1] + carry_re[24:1];
    assign half_im = save_im[24:1] + carry_im[24:1];
    assign half_re_plus = 24'(({save_re[24:1], 1'b1} + {carry_re[24:1], 1'b1}) >> 1);
    assign half_im_plus = 24'(({save_im[24:1], 1'b1} + {carry_im[24:1], 1'b1}) >> 1);

    always_ff @(posedge clk) begin
        product_re <= (save_re[0] & !half_re[23]) ? half_re_plus : half_re;
        product_im <= (save_im[0] & !half_im[23]) ? half_im_plus : half_im;
    end

    // PARTIAL PRODUCTS
    // Rows of p * q + r * s, or of p * q - r * s, for two's complement operands.
    function automatic rows_t dot_rows(input logic [11:0] p, input logic [11:0] q, input logic [11:0] r, input logic [11:0] s, input logic subtract);
        rows_t rows;
        rows = '0;
        rows = add_product(rows, 0, 24'(p), 12, 1'b1, 14'(q), 12, 1'b1, 1'b0);
        rows = add_product(rows, 12, 24'(r), 12, 1'b1, 14'(s), 12, 1'b1, subtract);
        return rows;
    endfunction

endmodule
