// Memory-polynomial basis terms of the composite, for the current and the previous sample.
module tansy_basis (
    input  logic         clk,
    input  logic [23:0]  composite,         // x12, real part in 23:12
    output logic [143:0] basis_terms        // phi0 .. phi5, term k in bits 24k+23:24k
);

    // B1 OPERAND
    logic signed [11:0] x1_re;
    logic signed [11:0] x1_im;

    always_ff @(posedge clk) begin
        x1_re <= composite[23:12];
        x1_im <= composite[11:0];
    end

    // B2 SQUARES
    logic signed [11:0] x2_re;
    logic signed [11:0] x2_im;
    logic signed [23:0] square_re;
    logic signed [23:0] square_im;
    logic signed [23:0] square_re_product;
    logic signed [23:0] square_im_product;

    assign square_re_product = x1_re * x1_re;
    assign square_im_product = x1_im * x1_im;

    always_ff @(posedge clk) begin
        x2_re <= x1_re;
        x2_im <= x1_im;
        square_re <= square_re_product;
        square_im <= square_im_product;
    end

    // B3 POWER
    // m1 = rnd(|x|**2, 11) is at most 4,096. Both squares are non-negative, so the rounding
    // needs no sign correction.
    logic signed [11:0] x3_re;
    logic signed [11:0] x3_im;
    logic [12:0]        power;
    logic [23:0]        power_sum;

    assign power_sum = square_re + square_im + 24'sd1024;

    always_ff @(posedge clk) begin
        x3_re <= x2_re;
        x3_im <= x2_im;
        power <= 13'(power_sum >> 11);
    end

    // B4 PRODUCTS WITH THE POWER
    logic signed [11:0] x4_re;
    logic signed [11:0] x4_im;
    logic signed [24:0] cubic_re_product;
    logic signed [24:0] cubic_im_product;
    logic [25:0]        power_square;
    logic signed [13:0] power_signed;
    logic signed [24:0] cubic_re_full;
    logic signed [24:0] cubic_im_full;
    logic [25:0]        power_square_full;

    assign power_signed = {1'b0, power};
    assign cubic_re_full = x3_re * power_signed;
    assign cubic_im_full = x3_im * power_signed;
    assign power_square_full = power * power;

    always_ff @(posedge clk) begin
        x4_re <= x3_re;
        x4_im <= x3_im;
        cubic_re_product <= cubic_re_full;
        cubic_im_product <= cubic_im_full;
        power_square <= power_square_full;
    end

    // B5 THIRD ORDER AND SQUARED POWER
    logic signed [11:0] x5_re;
    logic signed [11:0] x5_im;
    logic signed [11:0] cubic5_re;
    logic signed [11:0] cubic5_im;
    logic [13:0]        power_squared;
    logic [26:0]        power_square_sum;
    logic signed [24:0] cubic_re_biased;
    logic signed [24:0] cubic_im_biased;
    logic signed [13:0] cubic_re_rounded;
    logic signed [13:0] cubic_im_rounded;

    // rnd(v, 11) adds 1,024, less one for a negative v, so that ties go away from zero.
    assign cubic_re_biased = cubic_re_product + 25'sd1024 - 25'(cubic_re_product[24]);
    assign cubic_im_biased = cubic_im_product + 25'sd1024 - 25'(cubic_im_product[24]);
    assign cubic_re_rounded = 14'(cubic_re_biased >>> 11);
    assign cubic_im_rounded = 14'(cubic_im_biased >>> 11);
    assign power_square_sum = 27'(power_square) + 27'd1024;

    always_ff @(posedge clk) begin
        x5_re <= x4_re;
        x5_im <= x4_im;
        cubic5_re <= saturate(15'(cubic_re_rounded));
        cubic5_im <= saturate(15'(cubic_im_rounded));
        power_squared <= 14'(power_square_sum >> 11);
    end

    // B6 PRODUCTS WITH THE SQUARED POWER
    logic signed [11:0] x6_re;
    logic signed [11:0] x6_im;
    logic signed [11:0] cubic6_re;
    logic signed [11:0] cubic6_im;
    logic signed [25:0] fifth_re_product;
    logic signed [25:0] fifth_im_product;
    logic signed [14:0] power_squared_signed;
    logic signed [25:0] fifth_re_full;
    logic signed [25:0] fifth_im_full;

    assign power_squared_signed = {1'b0, power_squared};
    assign fifth_re_full = x5_re * power_squared_signed;
    assign fifth_im_full = x5_im * power_squared_signed;

    always_ff @(posedge clk) begin
        x6_re <= x5_re;
        x6_im <= x5_im;
        cubic6_re <= cubic5_re;
        cubic6_im <= cubic5_im;
        fifth_re_product <= fifth_re_full;
        fifth_im_product <= fifth_im_full;
    end

    // B7 FIFTH ORDER AND TERMS
    logic signed [25:0] fifth_re_biased;
    logic signed [25:0] fifth_im_biased;
    logic signed [14:0] fifth_re_rounded;
    logic signed [14:0] fifth_im_rounded;

    assign fifth_re_biased = fifth_re_product + 26'sd1024 - 26'(fifth_re_product[25]);
    assign fifth_im_biased = fifth_im_product + 26'sd1024 - 26'(fifth_im_product[25]);
    assign fifth_re_rounded = 15'(fifth_re_biased >>> 11);
    assign fifth_im_rounded = 15'(fifth_im_biased >>> 11);

    logic [23:0] term [0:5];

    // Terms 3 to 5 are terms 0 to 2 of the previous sample.
    always_ff @(posedge clk) begin
        term[0] <= {x6_re, x6_im};
        term[1] <= {cubic6_re, cubic6_im};
        term[2] <= {saturate(fifth_re_rounded), saturate(fifth_im_rounded)};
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

endmodule
