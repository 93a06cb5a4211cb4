// Feedback conditioning: fractional-delay interpolator, gain correction and error.
module tansy_condition
    import tansy_arithmetic_pkg::*;
#(
    parameter int LANES = 2
) (
    input  logic                  clk,
    input  logic [23:0]           composite,          // x12, real part in 23:12
    input  logic [23:0]           feedback,           // y12 at read offset L + 2, real part in 23:12
    input  logic [4:0]            lag_fraction,       // F
    input  logic signed [23:0]    gain_re,            // g_new, 16 fractional bits
    input  logic signed [23:0]    gain_im,
    output logic [23:0]           error_term,         // e
    output logic [23:0]           aligned_feedback,   // y_a
    output logic [LANES*24-1:0]   lag_feedback        // y12 for lane k's lag, lane k in bits 24k+23:24k
);

    // LAGRANGE TABLE
    // Cubic Lagrange weights with 12 fractional bits for fraction d/32, rounded with ties away
    // from zero. Tap 0 weights y[n+L-1] and tap 3 weights y[n+L+2].
    function automatic int lagrange_weight(input int tap, input int fraction);
        int numerator;
        int magnitude;
        case (tap)
            0: numerator = -fraction * (fraction - 32) * (fraction - 64);
            1: numerator = 3 * (fraction + 32) * (fraction - 32) * (fraction - 64);
            2: numerator = -3 * (fraction + 32) * fraction * (fraction - 64);
            default: numerator = (fraction + 32) * fraction * (fraction - 32);
        endcase
        magnitude = (numerator < 0) ? -numerator : numerator;
        magnitude = (magnitude + 24) / 48;
        return (numerator < 0) ? -magnitude : magnitude;
    endfunction

    // The outer taps' weights are never positive and the inner taps' never negative, so each tap
    // keeps the magnitude, in as many bits as its largest weight needs.
    function automatic int weight_bits(input int tap);
        int high;
        int bits;
        high = 0;
        for (int phase = 0; phase < 32; phase++) begin
            high = (lagrange_weight(tap, phase) > high) ? lagrange_weight(tap, phase) : high;
            high = (-lagrange_weight(tap, phase) > high) ? -lagrange_weight(tap, phase) : high;
        end
        bits = 1;
        while (high >= (1 << bits)) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

    // CARRY-SAVE ROWS
    localparam int INTERPOLATOR_ROWS = weight_bits(0) + 12 + 12 + weight_bits(3);
    localparam int GAIN_ROWS = 24;

    typedef logic [12:0] weights_t [0:3];
    typedef logic [11:0] samples_t [0:3];

    // C1 FEEDBACK DELAY LINE
    // Delay 1 holds y[n+L+2] while the composite path holds x[n]. The taps past delay 4 serve
    // the lag search, where lane k reads y[n+l0+k] at delay 7+LANES-1-k.
    localparam int DEPTH = 7 + LANES - 1;

    logic [23:0] feedback_line [1:DEPTH];

    always_ff @(posedge clk) begin
        feedback_line[1] <= feedback;
        for (int delay = 2; delay <= DEPTH; delay++) begin
            feedback_line[delay] <= feedback_line[delay-1];
        end
    end

    for (genvar lane = 0; lane < LANES; lane++) begin : gen_lag_tap
        assign lag_feedback[24*lane +: 24] = feedback_line[DEPTH - lane];
    end

    logic [23:0] composite_line [1:6];

    always_ff @(posedge clk) begin
        composite_line[1] <= composite;
        for (int delay = 2; delay <= 6; delay++) begin
            composite_line[delay] <= composite_line[delay-1];
        end
    end

    // C2 INTERPOLATOR PRODUCTS IN CARRY-SAVE FORM
    // The four tap products of each component are reduced to a sum and a carry row, and the
    // carry-propagate add waits for C3. The outer taps enter negated.
    logic [12:0] weight_value [0:3];
    logic [11:0] tap_sample_re [0:3];
    logic [11:0] tap_sample_im [0:3];

    for (genvar tap = 0; tap < 4; tap++) begin : gen_interpolator
        localparam int BITS = weight_bits(tap);

        logic [BITS-1:0] weight_table [0:31];
        logic [BITS-1:0] weight;

        for (genvar phase = 0; phase < 32; phase++) begin : gen_phase
            localparam int WEIGHT = lagrange_weight(tap, phase);
            assign weight_table[phase] = BITS'((WEIGHT < 0) ? -WEIGHT : WEIGHT);
        end

        // The fraction is fixed for a whole pass, so the weight is registered once here.
        always_ff @(posedge clk) begin
            weight <= weight_table[lag_fraction];
        end

        assign weight_value[tap] = 13'(weight);
        assign tap_sample_re[tap] = feedback_line[4 - tap][23:12];
        assign tap_sample_im[tap] = feedback_line[4 - tap][11:0];
    end

    localparam row_t      INTERPOLATOR_OFFSET = -row_total(interpolator_rows('{default: '0}, '{default: '0}));
    localparam rows_t     INTERPOLATOR_USED = interpolator_rows('{default: '1}, '{default: '1}) ^ interpolator_rows('{default: '0}, '{default: '0});
    localparam rows_t     INTERPOLATOR_CONSTANT = constant_rows(INTERPOLATOR_USED, INTERPOLATOR_OFFSET, INTERPOLATOR_ROWS);
    localparam schedule_t INTERPOLATOR_SCHEDULE = reduction(row_count(INTERPOLATOR_USED, INTERPOLATOR_OFFSET, INTERPOLATOR_ROWS));

    row_t        interpolator_re_products [0:3][0:ROW_LIMIT-1];
    row_t        interpolator_im_products [0:3][0:ROW_LIMIT-1];
    row_t        interpolator_re_addends [0:ROW_LIMIT-1];
    row_t        interpolator_im_addends [0:ROW_LIMIT-1];
    row_t [1:0]  interpolator_reduced_re;
    row_t [1:0]  interpolator_reduced_im;
    logic [27:0] interpolated_save_re;
    logic [27:0] interpolated_carry_re;
    logic [27:0] interpolated_save_im;
    logic [27:0] interpolated_carry_im;

    tansy_partial_products #(.FIRST(0), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(weight_bits(0)), .Y_SIGNED(1'b0), .NEGATE(1'b1)) u_tap0_re (.x(24'(tap_sample_re[0])), .y(14'(weight_value[0])), .rows(interpolator_re_products[0]));
    tansy_partial_products #(.FIRST(weight_bits(0)), .X_BITS(weight_bits(1)), .X_SIGNED(1'b0), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_tap1_re (.x(24'(weight_value[1])), .y(14'(tap_sample_re[1])), .rows(interpolator_re_products[1]));
    tansy_partial_products #(.FIRST(weight_bits(0) + 12), .X_BITS(weight_bits(2)), .X_SIGNED(1'b0), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_tap2_re (.x(24'(weight_value[2])), .y(14'(tap_sample_re[2])), .rows(interpolator_re_products[2]));
    tansy_partial_products #(.FIRST(weight_bits(0) + 24), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(weight_bits(3)), .Y_SIGNED(1'b0), .NEGATE(1'b1)) u_tap3_re (.x(24'(tap_sample_re[3])), .y(14'(weight_value[3])), .rows(interpolator_re_products[3]));
    tansy_partial_products #(.FIRST(0), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(weight_bits(0)), .Y_SIGNED(1'b0), .NEGATE(1'b1)) u_tap0_im (.x(24'(tap_sample_im[0])), .y(14'(weight_value[0])), .rows(interpolator_im_products[0]));
    tansy_partial_products #(.FIRST(weight_bits(0)), .X_BITS(weight_bits(1)), .X_SIGNED(1'b0), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_tap1_im (.x(24'(weight_value[1])), .y(14'(tap_sample_im[1])), .rows(interpolator_im_products[1]));
    tansy_partial_products #(.FIRST(weight_bits(0) + 12), .X_BITS(weight_bits(2)), .X_SIGNED(1'b0), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_tap2_im (.x(24'(weight_value[2])), .y(14'(tap_sample_im[2])), .rows(interpolator_im_products[2]));
    tansy_partial_products #(.FIRST(weight_bits(0) + 24), .X_BITS(12), .X_SIGNED(1'b1), .Y_BITS(weight_bits(3)), .Y_SIGNED(1'b0), .NEGATE(1'b1)) u_tap3_im (.x(24'(tap_sample_im[3])), .y(14'(weight_value[3])), .rows(interpolator_im_products[3]));

    for (genvar row = 0; row < ROW_LIMIT; row++) begin : gen_interpolator_addends
        assign interpolator_re_addends[row] = interpolator_re_products[0][row] | interpolator_re_products[1][row] | interpolator_re_products[2][row] | interpolator_re_products[3][row] | INTERPOLATOR_CONSTANT[row];
        assign interpolator_im_addends[row] = interpolator_im_products[0][row] | interpolator_im_products[1][row] | interpolator_im_products[2][row] | interpolator_im_products[3][row] | INTERPOLATOR_CONSTANT[row];
    end

    tansy_carry_save #(.SCHEDULE(INTERPOLATOR_SCHEDULE)) u_interpolator_re_reduction (.rows(interpolator_re_addends), .sum(interpolator_reduced_re[0]), .carry(interpolator_reduced_re[1]));
    tansy_carry_save #(.SCHEDULE(INTERPOLATOR_SCHEDULE)) u_interpolator_im_reduction (.rows(interpolator_im_addends), .sum(interpolator_reduced_im[0]), .carry(interpolator_reduced_im[1]));

    always_ff @(posedge clk) begin
        interpolated_save_re <= 28'(interpolator_reduced_re[0]);
        interpolated_carry_re <= 28'(interpolator_reduced_re[1]);
        interpolated_save_im <= 28'(interpolator_reduced_im[0]);
        interpolated_carry_im <= 28'(interpolator_reduced_im[1]);
    end

    // C3 INTERPOLATOR SUM
    logic signed [27:0] interpolated_re;
    logic signed [27:0] interpolated_im;

    always_ff @(posedge clk) begin
        interpolated_re <= interpolated_save_re + interpolated_carry_re;
        interpolated_im <= interpolated_save_im + interpolated_carry_im;
    end

    // C4 ALIGNED FEEDBACK
    // y_a = sat(rnd(sum, 12), 12). rnd(v, 12) is floor(v / 2**12) plus a rounding bit from the
    // low bits and the sign; a value outside 12 bits before that increment saturates all the
    // same, so only a 12-bit increment follows the register.
    logic signed [15:0] interpolated_re_high;
    logic signed [15:0] interpolated_im_high;
    logic               interpolated_re_round;
    logic               interpolated_im_round;
    logic signed [11:0] aligned_re;
    logic signed [11:0] aligned_im;

    assign interpolated_re_high = interpolated_re[27:12];
    assign interpolated_im_high = interpolated_im[27:12];
    assign interpolated_re_round = interpolated_re[11] & (!interpolated_re[27] | (interpolated_re[10:0] != '0));
    assign interpolated_im_round = interpolated_im[11] & (!interpolated_im[27] | (interpolated_im[10:0] != '0));

    always_ff @(posedge clk) begin
        aligned_re <= round_saturate(interpolated_re_high, interpolated_re_round);
        aligned_im <= round_saturate(interpolated_im_high, interpolated_im_round);
    end

    // C5 GAIN PRODUCTS IN CARRY-SAVE FORM
    // g_new is fixed for a whole pass and is registered here first. Each part of g_new * y_a is
    // reduced to a sum and a carry row, and the carry-propagate add waits for C6.
    logic signed [23:0] gain_held_re;
    logic signed [23:0] gain_held_im;

    always_ff @(posedge clk) begin
        gain_held_re <= gain_re;
        gain_held_im <= gain_im;
    end

    localparam row_t      CORRECTED_RE_OFFSET = -row_total(gain_rows('0, '0, '0, '0, 1'b1));
    localparam rows_t     CORRECTED_RE_USED = gain_rows('1, '1, '1, '1, 1'b1) ^ gain_rows('0, '0, '0, '0, 1'b1);
    localparam rows_t     CORRECTED_RE_CONSTANT = constant_rows(CORRECTED_RE_USED, CORRECTED_RE_OFFSET, GAIN_ROWS);
    localparam schedule_t CORRECTED_RE_SCHEDULE = reduction(row_count(CORRECTED_RE_USED, CORRECTED_RE_OFFSET, GAIN_ROWS));
    localparam row_t      CORRECTED_IM_OFFSET = -row_total(gain_rows('0, '0, '0, '0, 1'b0));
    localparam rows_t     CORRECTED_IM_USED = gain_rows('1, '1, '1, '1, 1'b0) ^ gain_rows('0, '0, '0, '0, 1'b0);
    localparam rows_t     CORRECTED_IM_CONSTANT = constant_rows(CORRECTED_IM_USED, CORRECTED_IM_OFFSET, GAIN_ROWS);
    localparam schedule_t CORRECTED_IM_SCHEDULE = reduction(row_count(CORRECTED_IM_USED, CORRECTED_IM_OFFSET, GAIN_ROWS));

    row_t        corrected_re_first_products [0:ROW_LIMIT-1];
    row_t        corrected_re_second_products [0:ROW_LIMIT-1];
    row_t        corrected_im_first_products [0:ROW_LIMIT-1];
    row_t        corrected_im_second_products [0:ROW_LIMIT-1];
    row_t        corrected_re_addends [0:ROW_LIMIT-1];
    row_t        corrected_im_addends [0:ROW_LIMIT-1];
    row_t [1:0]  corrected_reduced_re;
    row_t [1:0]  corrected_reduced_im;
    logic [36:0] corrected_save_re;
    logic [36:0] corrected_carry_re;
    logic [36:0] corrected_save_im;
    logic [36:0] corrected_carry_im;

    tansy_partial_products #(.FIRST(0), .X_BITS(24), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_corrected_re_first (.x(gain_held_re), .y(14'(aligned_re)), .rows(corrected_re_first_products));
    tansy_partial_products #(.FIRST(12), .X_BITS(24), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b1)) u_corrected_re_second (.x(gain_held_im), .y(14'(aligned_im)), .rows(corrected_re_second_products));
    tansy_partial_products #(.FIRST(0), .X_BITS(24), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_corrected_im_first (.x(gain_held_re), .y(14'(aligned_im)), .rows(corrected_im_first_products));
    tansy_partial_products #(.FIRST(12), .X_BITS(24), .X_SIGNED(1'b1), .Y_BITS(12), .Y_SIGNED(1'b1), .NEGATE(1'b0)) u_corrected_im_second (.x(gain_held_im), .y(14'(aligned_re)), .rows(corrected_im_second_products));

    for (genvar row = 0; row < ROW_LIMIT; row++) begin : gen_corrected_addends
        assign corrected_re_addends[row] = corrected_re_first_products[row] | corrected_re_second_products[row] | CORRECTED_RE_CONSTANT[row];
        assign corrected_im_addends[row] = corrected_im_first_products[row] | corrected_im_second_products[row] | CORRECTED_IM_CONSTANT[row];
    end

    tansy_carry_save #(.SCHEDULE(CORRECTED_RE_SCHEDULE)) u_corrected_re_reduction (.rows(corrected_re_addends), .sum(corrected_reduced_re[0]), .carry(corrected_reduced_re[1]));
    tansy_carry_save #(.SCHEDULE(CORRECTED_IM_SCHEDULE)) u_corrected_im_reduction (.rows(corrected_im_addends), .sum(corrected_reduced_im[0]), .carry(corrected_reduced_im[1]));

    always_ff @(posedge clk) begin
        corrected_save_re <= corrected_reduced_re[0];
        corrected_carry_re <= corrected_reduced_re[1];
        corrected_save_im <= corrected_reduced_im[0];
        corrected_carry_im <= corrected_reduced_im[1];
    end

    // C6 CORRECTED FEEDBACK
    // c = g_new * y_a, kept as h = floor(c / 2**16) and the two low-bit terms of its rounding.
    logic [36:0]        corrected_re;
    logic [36:0]        corrected_im;
    logic signed [20:0] corrected_re_high;
    logic signed [20:0] corrected_im_high;
    logic               corrected_re_half;
    logic               corrected_im_half;
    logic               corrected_re_tail;
    logic               corrected_im_tail;

    assign corrected_re = corrected_save_re + corrected_carry_re;
    assign corrected_im = corrected_save_im + corrected_carry_im;

    always_ff @(posedge clk) begin
        corrected_re_high <= corrected_re[36:16];
        corrected_im_high <= corrected_im[36:16];
        corrected_re_half <= corrected_re[15];
        corrected_im_half <= corrected_im[15];
        corrected_re_tail <= corrected_re[14:0] != '0;
        corrected_im_tail <= corrected_im[14:0] != '0;
    end

    // C7 ERROR
    // e = sat(x12 - rnd(c, 16), 12) = sat(x12 - h - r, 12) with the rounding bit r; an h outside
    // 14 bits saturates e all the same.
    logic               corrected_re_round;
    logic               corrected_im_round;
    logic signed [11:0] composite_re;
    logic signed [11:0] composite_im;

    assign corrected_re_round = corrected_re_half & (!corrected_re_high[20] | corrected_re_tail);
    assign corrected_im_round = corrected_im_half & (!corrected_im_high[20] | corrected_im_tail);
    assign composite_re = composite_line[6][23:12];
    assign composite_im = composite_line[6][11:0];

    logic [23:0] error_register;

    always_ff @(posedge clk) begin
        error_register <= {error_value(composite_re, corrected_re_high, corrected_re_round), error_value(composite_im, corrected_im_high, corrected_im_round)};
    end

    assign error_term = error_register;

    // ALIGNED FEEDBACK TO THE LANES
    // Three more stages line y_a up with e and the basis terms.
    logic [23:0] aligned_line [5:7];

    always_ff @(posedge clk) begin
        aligned_line[5] <= {aligned_re, aligned_im};
        aligned_line[6] <= aligned_line[5];
        aligned_line[7] <= aligned_line[6];
    end

    assign aligned_feedback = aligned_line[7];

    // SATURATION TO 12 BITS
    function automatic logic signed [11:0] round_saturate(input logic signed [15:0] high, input logic round);
        if (high[15:11] != '0 && high[15:11] != '1) begin
            return high[15] ? -12'sd2048 : 12'sd2047;
        end
        if (high[11:0] == 12'sh7FF) begin
            return 12'sd2047;
        end
        return high[11:0] + 12'(round);
    endfunction

    // x12 - h - r is one add, {x12, 1} + {~h, !r}, with r in the carry into bit 1.
    function automatic logic signed [11:0] error_value(input logic signed [11:0] composite_part, input logic signed [20:0] high, input logic round);
        logic signed [15:0] difference;
        if (high[20:13] != '0 && high[20:13] != '1) begin
            return high[20] ? 12'sd2047 : -12'sd2048;
        end
        difference = {{3{composite_part[11]}}, composite_part, 1'b1} + {~high[13], ~high[13:0], !round};
        if (difference[15:12] != '0 && difference[15:12] != '1) begin
            return difference[15] ? -12'sd2048 : 12'sd2047;
        end
        return difference[12:1];
    endfunction

    // PARTIAL PRODUCTS
    // Tap 0 and tap 3 weight y_a by their magnitudes; taps 1 and 2 are weighted by the sample.
    function automatic rows_t interpolator_rows(input weights_t weights, input samples_t samples);
        rows_t rows;
        rows = '0;
        rows = add_product(rows, 0, 24'(samples[0]), 12, 1'b1, 14'(weights[0]), weight_bits(0), 1'b0, 1'b1);
        rows = add_product(rows, weight_bits(0), 24'(weights[1]), weight_bits(1), 1'b0, 14'(samples[1]), 12, 1'b1, 1'b0);
        rows = add_product(rows, weight_bits(0) + 12, 24'(weights[2]), weight_bits(2), 1'b0, 14'(samples[2]), 12, 1'b1, 1'b0);
        rows = add_product(rows, weight_bits(0) + 24, 24'(samples[3]), 12, 1'b1, 14'(weights[3]), weight_bits(3), 1'b0, 1'b1);
        return rows;
    endfunction

    // g_re * y_p + g_im * y_q, or g_re * y_p - g_im * y_q.
    function automatic rows_t gain_rows(input logic [23:0] gain_p, input logic [11:0] aligned_p, input logic [23:0] gain_q, input logic [11:0] aligned_q, input logic subtract);
        rows_t rows;
        rows = '0;
        rows = add_product(rows, 0, gain_p, 24, 1'b1, 14'(aligned_p), 12, 1'b1, 1'b0);
        rows = add_product(rows, 12, gain_q, 24, 1'b1, 14'(aligned_q), 12, 1'b1, subtract);
        return rows;
    endfunction

endmodule
