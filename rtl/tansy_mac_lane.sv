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

    // L2 PRODUCTS IN CARRY-SAVE FORM
    // Each complex part is a sum of two 12x12 products. Their 24 partial-product rows are
    // reduced to a sum and a carry row, and the carry-propagate add waits for L3.
    localparam int WIDTH = 25;
    localparam int ROW_LIMIT = 25;

    typedef logic [WIDTH-1:0] row_t;
    typedef row_t [ROW_LIMIT-1:0] rows_t;

    localparam row_t  RE_OFFSET = -row_total(dot_rows('0, '0, '0, '0, 1'b0));
    localparam rows_t RE_USED = dot_rows('1, '1, '1, '1, 1'b0) ^ dot_rows('0, '0, '0, '0, 1'b0);
    localparam int    RE_COUNT = row_count(RE_USED, RE_OFFSET, 24);
    localparam row_t  IM_OFFSET = -row_total(dot_rows('0, '0, '0, '0, 1'b1));
    localparam rows_t IM_USED = dot_rows('1, '1, '1, '1, 1'b1) ^ dot_rows('0, '0, '0, '0, 1'b1);
    localparam int    IM_COUNT = row_count(IM_USED, IM_OFFSET, 24);

    logic [11:0] a_re;
    logic [11:0] a_im;
    logic [11:0] b_re;
    logic [11:0] b_im;
    rows_t       re_terms;
    rows_t       im_terms;
    row_t [1:0]  reduced_re;
    row_t [1:0]  reduced_im;
    row_t        save_re;
    row_t        carry_re;
    row_t        save_im;
    row_t        carry_im;

    assign a_re = a_operand[23:12];
    assign a_im = a_operand[11:0];
    assign b_re = b_operand[23:12];
    assign b_im = b_operand[11:0];
    assign re_terms = with_constant(dot_rows(a_re, b_re, a_im, b_im, 1'b0), RE_USED, RE_OFFSET, 24);
    assign im_terms = with_constant(dot_rows(a_im, b_re, a_re, b_im, 1'b1), IM_USED, IM_OFFSET, 24);
    assign reduced_re = carry_save(re_terms, RE_COUNT);
    assign reduced_im = carry_save(im_terms, IM_COUNT);

    always_ff @(posedge clk) begin
        save_re <= reduced_re[0];
        carry_re <= reduced_re[1];
        save_im <= reduced_im[0];
        carry_im <= reduced_im[1];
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

    // CARRY-SAVE ARITHMETIC
    // Partial-product rows of p * q + r * s, or of p * q - r * s, for two's complement operands.
    // Bits of negative weight are inverted, which leaves a constant that the caller adds in free
    // positions of the rows.
    function automatic rows_t dot_rows(input logic [11:0] p, input logic [11:0] q, input logic [11:0] r, input logic [11:0] s, input logic subtract);
        rows_t rows;
        rows = '0;
        for (int j = 0; j < 12; j++) begin
            for (int i = 0; i < 12; i++) begin
                rows[j][i+j] = (p[i] & q[j]) ^ ((i == 11) != (j == 11));
                rows[12+j][i+j] = (r[i] & s[j]) ^ (((i == 11) != (j == 11)) != subtract);
            end
        end
        return rows;
    endfunction

    function automatic row_t row_total(input rows_t rows);
        row_t total;
        total = '0;
        for (int row = 0; row < ROW_LIMIT; row++) begin
            total = total + rows[row];
        end
        return total;
    endfunction

    // Each bit of the constant goes to the first of the count rows that has no product bit in its
    // column, or else to one more row.
    function automatic rows_t with_constant(input rows_t rows, input rows_t used, input row_t constant, input int count);
        logic placed;
        for (int column = 0; column < WIDTH; column++) begin
            placed = !constant[column];
            for (int row = 0; row < count; row++) begin
                if (!placed && !used[row][column]) begin
                    rows[row][column] = 1'b1;
                    placed = 1'b1;
                end
            end
            if (!placed) begin
                rows[count][column] = 1'b1;
            end
        end
        return rows;
    endfunction

    function automatic int row_count(input rows_t used, input row_t constant, input int count);
        logic placed;
        int   total;
        total = count;
        for (int column = 0; column < WIDTH; column++) begin
            placed = !constant[column];
            for (int row = 0; row < count; row++) begin
                if (!used[row][column]) begin
                    placed = 1'b1;
                end
            end
            if (!placed) begin
                total = count + 1;
            end
        end
        return total;
    endfunction

    // Three rows become a sum and a carry row until two are left. The rows are taken in order of
    // their logic depth, and the deepest of each three enters its sum last.
    function automatic row_t [1:0] carry_save(input rows_t rows, input int count);
        rows_t level;
        rows_t next;
        int    depth [0:ROW_LIMIT-1];
        int    next_depth [0:ROW_LIMIT-1];
        int    size;
        int    used;
        row_t  row_swap;
        int    depth_swap;
        level = rows;
        next = '0;
        size = count;
        for (int row = 0; row < ROW_LIMIT; row++) begin
            depth[row] = 0;
            next_depth[row] = 0;
        end
        while (size > 2) begin
            for (int pass = 0; pass < size; pass++) begin
                for (int row = 0; row + 1 < size - pass; row++) begin
                    if (depth[row] > depth[row+1]) begin
                        row_swap = level[row];
                        level[row] = level[row+1];
                        level[row+1] = row_swap;
                        depth_swap = depth[row];
                        depth[row] = depth[row+1];
                        depth[row+1] = depth_swap;
                    end
                end
            end

            used = 0;
            for (int row = 0; row + 2 < size; row += 3) begin
                next[used] = (level[row] ^ level[row+1]) ^ level[row+2];
                next[used+1] = ((level[row] & level[row+1]) | (level[row] & level[row+2]) | (level[row+1] & level[row+2])) << 1;
                next_depth[used] = ((depth[row+1] + 1 > depth[row+2]) ? depth[row+1] + 1 : depth[row+2]) + 1;
                next_depth[used+1] = depth[row+2] + 1;
                used += 2;
            end
            for (int row = size - size % 3; row < size; row++) begin
                next[used] = level[row];
                next_depth[used] = depth[row];
                used += 1;
            end

            level = next;
            depth = next_depth;
            size = used;
        end
        return {level[1], level[0]};
    endfunction

endmodule
