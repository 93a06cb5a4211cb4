// One multiply lane: operand select, a * conj(b) and rounding to 24 bits.
module tansy_mac_lane (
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

    // L2 PRODUCTS
    logic signed [11:0] a_re;
    logic signed [11:0] a_im;
    logic signed [11:0] b_re;
    logic signed [11:0] b_im;
    logic signed [23:0] product_re_re;
    logic signed [23:0] product_im_im;
    logic signed [23:0] product_im_re;
    logic signed [23:0] product_re_im;
    logic signed [23:0] product_re_re_full;
    logic signed [23:0] product_im_im_full;
    logic signed [23:0] product_im_re_full;
    logic signed [23:0] product_re_im_full;

    assign a_re = a_operand[23:12];
    assign a_im = a_operand[11:0];
    assign b_re = b_operand[23:12];
    assign b_im = b_operand[11:0];
    assign product_re_re_full = a_re * b_re;
    assign product_im_im_full = a_im * b_im;
    assign product_im_re_full = a_im * b_re;
    assign product_re_im_full = a_re * b_im;

    always_ff @(posedge clk) begin
        product_re_re <= product_re_re_full;
        product_im_im <= product_im_im_full;
        product_im_re <= product_im_re_full;
        product_re_im <= product_re_im_full;
    end

    // L3 COMPLEX SUMS
    // The real part reaches 2**23 when all four components are -2048, so the sums are 25 bits
    // and rnd(v, 1) brings them to 24. The sum and the sum plus one are formed side by side, and
    // the sign picks floor(v / 2) or floor((v + 1) / 2), which rounds ties away from zero without
    // a second carry chain after the first.
    logic signed [24:0] sum_re;
    logic signed [24:0] sum_im;
    logic signed [24:0] sum_re_plus;
    logic signed [24:0] sum_im_plus;

    assign sum_re = product_re_re + product_im_im;
    assign sum_im = product_im_re - product_re_im;
    assign sum_re_plus = product_re_re + product_im_im + 25'sd1;
    assign sum_im_plus = product_im_re - product_re_im + 25'sd1;

    always_ff @(posedge clk) begin
        product_re <= sum_re[24] ? sum_re[24:1] : sum_re_plus[24:1];
        product_im <= sum_im[24] ? sum_im[24:1] : sum_im_plus[24:1];
    end

endmodule
