// Memory-polynomial basis terms of the composite, for the current and the previous sample.
module tansy_basis
    import tansy_arithmetic_pkg::*;
(
    input  logic         clk,
    input  logic [23:0]  composite,         // x12, real part in 23:12
    output logic [143:0] basis_terms        // phi0 .. phi5, term k in bits 24k+23:24k
);

    // CARRY-SAVE ROWS
    // The sums take 27 columns, and the constants are cut to them.
    localparam int WIDTH = 27;

    // B1 OPERAND
    logic signed [11:0] x1_re;
    logic signed [11:0] x1_im;

    always_ff @(posedge clk) begin
        x1_re <= composite[23:12];
        x1_im <= composite[11:0];
    end

    // B2 SQUARES IN CARRY-SAVE FORM
    // |x|**2 + 1,024 is reduced to a sum and a carry row, and the carry-propagate add waits for B3.
    localparam row_t      POWER_OFFSET = low_columns(1024 - row_total(power_rows('0, '0)), WIDTH);
    localparam rows_t     POWER_USED = power_rows('1, '1) ^ power_rows('0, '0);
    localparam rows_t     POWER_CONSTANT = constant_rows(POWER_USED, POWER_OFFSET, 24);
    localparam schedule_t POWER_SCHEDULE = reduction(row_count(POWER_USED, POWER_OFFSET, 24));

    logic signed [11:0] x2_re;
    logic signed [11:0] x2_im;
    row_t               power_re_products [0:ROW_LIMIT-1];
    row_t               power_im_products [0:ROW_LIMIT-1];
    row_t               power_addends [0:ROW_LIMIT-1];
    row_t [1:0]         power_reduced;
    logic [23:0]        power_save;
    logic [23:0]        power_carry;

    tansy_partial_products #(.FIRST(0), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_power_re (.x(24'(x1_re)), .y(14'(x1_re)), .rows(power_re_products));
    tansy_partial_products #(.FIRST(12), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_power_im (.x(24'(x1_im)), .y(14'(x1_im)), .rows(power_im_products));

    for (genvar row = 0; row < ROW_LIMIT; row++) begin : gen_power_addends
        assign power_addends[row] = power_re_products[row] | power_im_products[row] | POWER_CONSTANT[row];
    end

    tansy_carry_save #(.SCHEDULE(POWER_SCHEDULE)) u_power_reduction (.rows(power_addends), .sum(power_reduced[0]), .carry(power_reduced[1]));

    always_ff @(posedge clk) begin
        x2_re <= x1_re;
        x2_im <= x1_im;
        power_save <= 24'(power_reduced[0]);
        power_carry <= 24'(power_reduced[1]);
    end

    // B3 POWER
    // m1 = rnd(|x|**2, 11) is at most 4,096. Both squares are non-negative, so the rounding
    // needs no sign correction.
    logic signed [11:0] x3_re;
    logic signed [11:0] x3_im;
    logic [12:0]        power;
    logic [23:0]        power_sum;

    assign power_sum = power_save + power_carry;

    always_ff @(posedge clk) begin
        x3_re <= x2_re;
        x3_im <= x2_im;
        power <= power_sum[23:11];
    end

    // B4 PRODUCTS WITH THE POWER IN CARRY-SAVE FORM
    // rnd(v, 11) adds 1,024, less one for a negative v, and the rows take this bias. The sign of
    // v is taken from x, because v is zero wherever the power is, and zero rounds to zero with
    // either bias. Only bits 11 and up are kept, with the carry that the low bits send into bit 11.
    localparam row_t      POWER_SQUARE_OFFSET = low_columns(1024 - row_total(power_square_rows('0)), WIDTH);
    localparam rows_t     POWER_SQUARE_USED = power_square_rows('1) ^ power_square_rows('0);
    localparam rows_t     POWER_SQUARE_CONSTANT = constant_rows(POWER_SQUARE_USED, POWER_SQUARE_OFFSET, 13);
    localparam schedule_t POWER_SQUARE_SCHEDULE = reduction(row_count(POWER_SQUARE_USED, POWER_SQUARE_OFFSET, 13));
    localparam row_t      CUBIC_OFFSET = low_columns(1023 - row_total(scaled_rows('0, '0, 13)), WIDTH);
    localparam rows_t     CUBIC_USED = scaled_rows('1, '1, 13) ^ scaled_rows('0, '0, 13) | sign_bias(1'b0);
    localparam rows_t     CUBIC_CONSTANT = constant_rows(CUBIC_USED, CUBIC_OFFSET, 12);
    localparam schedule_t CUBIC_SCHEDULE = reduction(row_count(CUBIC_USED, CUBIC_OFFSET, 12));
    localparam rows_t     SIGN_BIAS = sign_bias(1'b0);

    logic signed [11:0] x4_re;
    logic signed [11:0] x4_im;
    row_t               cubic_re_products [0:ROW_LIMIT-1];
    row_t               cubic_im_products [0:ROW_LIMIT-1];
    row_t               power_square_products [0:ROW_LIMIT-1];
    row_t               cubic_re_addends [0:ROW_LIMIT-1];
    row_t               cubic_im_addends [0:ROW_LIMIT-1];
    row_t               power_square_addends [0:ROW_LIMIT-1];
    row_t [1:0]         cubic_re_reduced;
    row_t [1:0]         cubic_im_reduced;
    row_t [1:0]         power_square_reduced;
    logic [13:0]        cubic_re_save;
    logic [13:0]        cubic_re_carry;
    logic               cubic_re_low;
    logic [13:0]        cubic_im_save;
    logic [13:0]        cubic_im_carry;
    logic               cubic_im_low;
    logic [15:0]        power_square_save;
    logic [15:0]        power_square_carry;
    logic               power_square_low;

    tansy_partial_products #(.FIRST(0), .X_BITS(13), .X_SIGNED(1'b0), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_cubic_re (.x(24'(power)), .y(14'(x3_re)), .rows(cubic_re_products));
    tansy_partial_products #(.FIRST(0), .X_BITS(13), .X_SIGNED(1'b0), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_cubic_im (.x(24'(power)), .y(14'(x3_im)), .rows(cubic_im_products));
    tansy_partial_products #(.FIRST(0), .X_BITS(13), .X_SIGNED(1'b0), .Y_BITS(13), .Y_SIGNED(1'b0), .NEGATE(1'b0)) u_power_square (.x(24'(power)), .y(14'(power)), .rows(power_square_products));

    for (genvar row = 0; row < ROW_LIMIT; row++) begin : gen_cubic_addends
        assign cubic_re_addends[row] = cubic_re_products[row] | CUBIC_CONSTANT[row] | (SIGN_BIAS[row] & {ROW_WIDTH{!x3_re[11]}});
        assign cubic_im_addends[row] = cubic_im_products[row] | CUBIC_CONSTANT[row] | (SIGN_BIAS[row] & {ROW_WIDTH{!x3_im[11]}});
        assign power_square_addends[row] = power_square_products[row] | POWER_SQUARE_CONSTANT[row];
    end

    tansy_carry_save #(.SCHEDULE(CUBIC_SCHEDULE)) u_cubic_re_reduction (.rows(cubic_re_addends), .sum(cubic_re_reduced[0]), .carry(cubic_re_reduced[1]));
    tansy_carry_save #(.SCHEDULE(CUBIC_SCHEDULE)) u_cubic_im_reduction (.rows(cubic_im_addends), .sum(cubic_im_reduced[0]), .carry(cubic_im_reduced[1]));
    tansy_carry_save #(.SCHEDULE(POWER_SQUARE_SCHEDULE)) u_power_square_reduction (.rows(power_square_addends), .sum(power_square_reduced[0]), .carry(power_square_reduced[1]));

    always_ff @(posedge clk) begin
        x4_re <= x3_re;
        x4_im <= x3_im;
        cubic_re_save <= cubic_re_reduced[0][24:11];
        cubic_re_carry <= cubic_re_reduced[1][24:11];
        cubic_re_low <= low_carry(cubic_re_reduced);
        cubic_im_save <= cubic_im_reduced[0][24:11];
        cubic_im_carry <= cubic_im_reduced[1][24:11];
        cubic_im_low <= low_carry(cubic_im_reduced);
        power_square_save <= power_square_reduced[0][26:11];
        power_square_carry <= power_square_reduced[1][26:11];
        power_square_low <= low_carry(power_square_reduced);
    end

    // B5 THIRD ORDER AND SQUARED POWER
    // {s, 1} + {c, k} is the sum of s, c and the carry k.
    logic signed [11:0] x5_re;
    logic signed [11:0] x5_im;
    logic signed [11:0] cubic5_re;
    logic signed [11:0] cubic5_im;
    logic [13:0]        power_squared;
    logic [14:0]        cubic_re_sum;
    logic [14:0]        cubic_im_sum;
    logic [16:0]        power_square_sum;

    assign cubic_re_sum = ({cubic_re_save, 1'b1} + {cubic_re_carry, cubic_re_low}) >> 1;
    assign cubic_im_sum = ({cubic_im_save, 1'b1} + {cubic_im_carry, cubic_im_low}) >> 1;
    assign power_square_sum = ({power_square_save, 1'b1} + {power_square_carry, power_square_low}) >> 1;

    always_ff @(posedge clk) begin
        x5_re <= x4_re;
        x5_im <= x4_im;
        cubic5_re <= saturate(15'(signed'(cubic_re_sum[13:0])));
        cubic5_im <= saturate(15'(signed'(cubic_im_sum[13:0])));
        power_squared <= power_square_sum[13:0];
    end

    // B6 PRODUCTS WITH THE SQUARED POWER IN CARRY-SAVE FORM
    // The bias of B4 once more, with the sign of x.
    localparam row_t      FIFTH_OFFSET = low_columns(1023 - row_total(scaled_rows('0, '0, 14)), WIDTH);
    localparam rows_t     FIFTH_USED = scaled_rows('1, '1, 14) ^ scaled_rows('0, '0, 14) | sign_bias(1'b0);
    localparam rows_t     FIFTH_CONSTANT = constant_rows(FIFTH_USED, FIFTH_OFFSET, 12);
    localparam schedule_t FIFTH_SCHEDULE = reduction(row_count(FIFTH_USED, FIFTH_OFFSET, 12));

    logic signed [11:0] x6_re;
    logic signed [11:0] x6_im;
    logic signed [11:0] cubic6_re;
    logic signed [11:0] cubic6_im;
    row_t               fifth_re_products [0:ROW_LIMIT-1];
    row_t               fifth_im_products [0:ROW_LIMIT-1];
    row_t               fifth_re_addends [0:ROW_LIMIT-1];
    row_t               fifth_im_addends [0:ROW_LIMIT-1];
    row_t [1:0]         fifth_re_reduced;
    row_t [1:0]         fifth_im_reduced;
    logic [14:0]        fifth_re_save;
    logic [14:0]        fifth_re_carry;
    logic               fifth_re_low;
    logic [14:0]        fifth_im_save;
    logic [14:0]        fifth_im_carry;
    logic               fifth_im_low;

    tansy_partial_products #(.FIRST(0), .X_BITS(14), .X_SIGNED(1'b0), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_fifth_re (.x(24'(power_squared)), .y(14'(x5_re)), .rows(fifth_re_products));
    tansy_partial_products #(.FIRST(0), .X_BITS(14), .X_SIGNED(1'b0), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_fifth_im (.x(24'(power_squared)), .y(14'(x5_im)), .rows(fifth_im_products));

    for (genvar row = 0; row < ROW_LIMIT; row++) begin : gen_fifth_addends
        assign fifth_re_addends[row] = fifth_re_products[row] | FIFTH_CONSTANT[row] | (SIGN_BIAS[row] & {ROW_WIDTH{!x5_re[11]}});
        assign fifth_im_addends[row] = fifth_im_products[row] | FIFTH_CONSTANT[row] | (SIGN_BIAS[row] & {ROW_WIDTH{!x5_im[11]}});
    end

    tansy_carry_save #(.SCHEDULE(FIFTH_SCHEDULE)) u_fifth_re_reduction (.rows(fifth_re_addends), .sum(fifth_re_reduced[0]), .carry(fifth_re_reduced[1]));
    tansy_carry_save #(.SCHEDULE(FIFTH_SCHEDULE)) u_fifth_im_reduction (.rows(fifth_im_addends), .sum(fifth_im_reduced[0]), .carry(fifth_im_reduced[1]));

    always_ff @(posedge clk) begin
        x6_re <= x5_re;
        x6_im <= x5_im;
        cubic6_re <= cubic5_re;
        cubic6_im <= cubic5_im;
        fifth_re_save <= fifth_re_reduced[0][25:11];
        fifth_re_carry <= fifth_re_reduced[1][25:11];
        fifth_re_low <= low_carry(fifth_re_reduced);
        fifth_im_save <= fifth_im_reduced[0][25:11];
        fifth_im_carry <= fifth_im_reduced[1][25:11];
        fifth_im_low <= low_carry(fifth_im_reduced);
    end

    // B7 FIFTH ORDER AND TERMS
    logic [15:0] fifth_re_sum;
    logic [15:0] fifth_im_sum;

    assign fifth_re_sum = ({fifth_re_save, 1'b1} + {fifth_re_carry, fifth_re_low}) >> 1;
    assign fifth_im_sum = ({fifth_im_save, 1'b1} + {fifth_im_carry, fifth_im_low}) >> 1;

    logic [23:0] term [0:5];

    // Terms 3 to 5 are terms 0 to 2 of the previous sample.
    always_ff @(posedge clk) begin
        term[0] <= {x6_re, x6_im};
        term[1] <= {cubic6_re, cubic6_im};
        term[2] <= {saturate(fifth_re_sum[14:0]), saturate(fifth_im_sum[14:0])};
        term[3] <= term[0];
        term[4] <= term[1];
        term[5] <= term[2];
    end

    for (genvar k = 0; k < 6; k++) begin : gen_term
        assign basis_terms[24*k +: 24] = term[k];
    end

    // SATURATION TO 12 BITS
    function automatic logic signed [11:0] saturate(input logic signed [14:0] value);
        if (value > 15'sd2047) begin
            return 12'sd2047;
        end
        if (value < -15'sd2048) begin
            return -12'sd2048;
        end
        return 12'(value);
    endfunction

    // PARTIAL PRODUCTS
    function automatic rows_t power_rows(input logic [11:0] x_re, input logic [11:0] x_im);
        rows_t rows;
        rows = '0;
        rows = add_product(rows, 0, 24'(x_re), 12, 1'b1, 14'(x_re), 12, 1'b1, 1'b0);
        rows = add_product(rows, 12, 24'(x_im), 12, 1'b1, 14'(x_im), 12, 1'b1, 1'b0);
        return rows;
    endfunction

    function automatic rows_t power_square_rows(input logic [12:0] power_value);
        rows_t rows;
        rows = '0;
        rows = add_product(rows, 0, 24'(power_value), 13, 1'b0, 14'(power_value), 13, 1'b0, 1'b0);
        return rows;
    endfunction

    // x * m for a non-negative m; x selects the rows.
    function automatic rows_t scaled_rows(input logic [11:0] x, input logic [13:0] magnitude, input int magnitude_bits);
        rows_t rows;
        rows = '0;
        rows = add_product(rows, 0, 24'(magnitude), magnitude_bits, 1'b0, 14'(x), 12, 1'b1, 1'b0);
        return rows;
    endfunction

    // The one of bias 1,024 - s, beside the 1,023 of the offset. Bit 0 of row 1 is free.
    function automatic rows_t sign_bias(input logic sign);
        rows_t rows;
        rows = '0;
        rows[1][0] = !sign;
        return rows;
    endfunction

    function automatic logic low_carry(input row_t [1:0] reduced);
        logic [11:0] low_sum;
        low_sum = 12'(reduced[0][10:0]) + 12'(reduced[1][10:0]);
        return low_sum[11];
    endfunction

endmodule
