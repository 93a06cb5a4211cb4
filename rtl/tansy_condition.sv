// Feedback conditioning: fractional-delay interpolator, gain correction and error.
module tansy_condition #(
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

    // Each tap's register and multipliers are as wide as its largest weight needs: the outer taps
    // stay within 10 bits.
    function automatic int weight_bits(input int tap);
        int low;
        int high;
        int bits;
        low = 0;
        high = 0;
        for (int phase = 0; phase < 32; phase++) begin
            low = (lagrange_weight(tap, phase) < low) ? lagrange_weight(tap, phase) : low;
            high = (lagrange_weight(tap, phase) > high) ? lagrange_weight(tap, phase) : high;
        end
        bits = 1;
        while ((low < -(1 << (bits - 1))) || (high >= (1 << (bits - 1)))) begin
            bits = bits + 1;
        end
        return bits;
    endfunction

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

    // C2 INTERPOLATOR PRODUCTS
    logic signed [27:0] tap_product_re [0:3];
    logic signed [27:0] tap_product_im [0:3];

    for (genvar tap = 0; tap < 4; tap++) begin : gen_interpolator
        localparam int BITS = weight_bits(tap);

        logic signed [BITS-1:0]    weight_table [0:31];
        logic signed [BITS-1:0]    weight;
        logic signed [11:0]        sample_re;
        logic signed [11:0]        sample_im;
        logic signed [BITS+11:0]   product_re_full;
        logic signed [BITS+11:0]   product_im_full;
        logic signed [BITS+11:0]   product_re;
        logic signed [BITS+11:0]   product_im;

        for (genvar phase = 0; phase < 32; phase++) begin : gen_phase
            localparam int WEIGHT = lagrange_weight(tap, phase);
            assign weight_table[phase] = BITS'(WEIGHT);
        end

        // The fraction is fixed for a whole pass, so the weight is registered once here.
        always_ff @(posedge clk) begin
            weight <= weight_table[lag_fraction];
        end

        assign sample_re = feedback_line[4 - tap][23:12];
        assign sample_im = feedback_line[4 - tap][11:0];
        assign product_re_full = weight * sample_re;
        assign product_im_full = weight * sample_im;

        always_ff @(posedge clk) begin
            product_re <= product_re_full;
            product_im <= product_im_full;
        end

        assign tap_product_re[tap] = 28'(product_re);
        assign tap_product_im[tap] = 28'(product_im);
    end

    // C3 INTERPOLATOR SUM
    logic signed [27:0] interpolated_re;
    logic signed [27:0] interpolated_im;
    logic signed [27:0] interpolated_re_sum;
    logic signed [27:0] interpolated_im_sum;

    assign interpolated_re_sum = tap_product_re[0] + tap_product_re[1] + tap_product_re[2] + tap_product_re[3];
    assign interpolated_im_sum = tap_product_im[0] + tap_product_im[1] + tap_product_im[2] + tap_product_im[3];

    always_ff @(posedge clk) begin
        interpolated_re <= interpolated_re_sum;
        interpolated_im <= interpolated_im_sum;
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

    // C5 GAIN PRODUCTS
    // g_new is fixed for a whole pass and is registered here first. Each product is split at
    // bit 12 of the gain into two 12-bit products, which C6 adds.
    logic signed [23:0] gain_held_re;
    logic signed [23:0] gain_held_im;

    always_ff @(posedge clk) begin
        gain_held_re <= gain_re;
        gain_held_im <= gain_im;
    end

    logic signed [23:0] gain_high_product [0:3];
    logic signed [23:0] gain_low_product [0:3];
    logic signed [23:0] gain_high_product_full [0:3];
    logic signed [23:0] gain_low_product_full [0:3];
    logic signed [11:0] gain_factor_high [0:3];
    logic signed [12:0] gain_factor_low [0:3];
    logic signed [11:0] aligned_factor [0:3];

    assign gain_factor_high[0] = gain_held_re[23:12];
    assign gain_factor_high[1] = gain_held_im[23:12];
    assign gain_factor_high[2] = gain_held_re[23:12];
    assign gain_factor_high[3] = gain_held_im[23:12];
    assign gain_factor_low[0] = {1'b0, gain_held_re[11:0]};
    assign gain_factor_low[1] = {1'b0, gain_held_im[11:0]};
    assign gain_factor_low[2] = {1'b0, gain_held_re[11:0]};
    assign gain_factor_low[3] = {1'b0, gain_held_im[11:0]};
    assign aligned_factor[0] = aligned_re;
    assign aligned_factor[1] = aligned_im;
    assign aligned_factor[2] = aligned_im;
    assign aligned_factor[3] = aligned_re;

    for (genvar k = 0; k < 4; k++) begin : gen_gain_product
        assign gain_high_product_full[k] = gain_factor_high[k] * aligned_factor[k];
        assign gain_low_product_full[k] = gain_factor_low[k] * aligned_factor[k];
    end

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            gain_high_product[k] <= gain_high_product_full[k];
            gain_low_product[k] <= gain_low_product_full[k];
        end
    end

    // C6 CORRECTED FEEDBACK
    // g_new * y_a: the low 12 bits come from the low products alone, and the sum above them is
    // formed for both borrows and picked by the low difference.
    logic signed [36:0] corrected_re;
    logic signed [36:0] corrected_im;
    logic [12:0]        corrected_re_low;
    logic [12:0]        corrected_im_low;
    logic signed [24:0] corrected_re_high;
    logic signed [24:0] corrected_im_high;
    logic signed [24:0] corrected_re_high_borrow;
    logic signed [24:0] corrected_im_high_carry;

    assign corrected_re_low = {1'b0, gain_low_product[0][11:0]} - {1'b0, gain_low_product[1][11:0]};
    assign corrected_im_low = {1'b0, gain_low_product[2][11:0]} + {1'b0, gain_low_product[3][11:0]};
    assign corrected_re_high = 25'(gain_high_product[0]) + 25'($signed(gain_low_product[0][23:12])) - 25'(gain_high_product[1]) - 25'($signed(gain_low_product[1][23:12]));
    assign corrected_im_high = 25'(gain_high_product[2]) + 25'($signed(gain_low_product[2][23:12])) + 25'(gain_high_product[3]) + 25'($signed(gain_low_product[3][23:12]));
    assign corrected_re_high_borrow = 25'(gain_high_product[0]) + 25'($signed(gain_low_product[0][23:12])) - 25'(gain_high_product[1]) - 25'($signed(gain_low_product[1][23:12])) - 25'sd1;
    assign corrected_im_high_carry = 25'(gain_high_product[2]) + 25'($signed(gain_low_product[2][23:12])) + 25'(gain_high_product[3]) + 25'($signed(gain_low_product[3][23:12])) + 25'sd1;

    always_ff @(posedge clk) begin
        corrected_re <= {corrected_re_low[12] ? corrected_re_high_borrow : corrected_re_high, corrected_re_low[11:0]};
        corrected_im <= {corrected_im_low[12] ? corrected_im_high_carry : corrected_im_high, corrected_im_low[11:0]};
    end

    // C7 ERROR
    // e = sat(x12 - rnd(g_new * y_a, 16), 12). With h = floor(c / 2**16) and the rounding bit r,
    // e = sat(x12 - h - r, 12) in one subtraction; an h outside 14 bits saturates e all the same.
    logic signed [20:0] corrected_re_high_part;
    logic signed [20:0] corrected_im_high_part;
    logic               corrected_re_round;
    logic               corrected_im_round;
    logic signed [11:0] composite_re;
    logic signed [11:0] composite_im;

    assign corrected_re_high_part = corrected_re[36:16];
    assign corrected_im_high_part = corrected_im[36:16];
    assign corrected_re_round = corrected_re[15] & (!corrected_re[36] | (corrected_re[14:0] != '0));
    assign corrected_im_round = corrected_im[15] & (!corrected_im[36] | (corrected_im[14:0] != '0));
    assign composite_re = composite_line[6][23:12];
    assign composite_im = composite_line[6][11:0];

    logic [23:0] error_register;

    always_ff @(posedge clk) begin
        error_register <= {error_value(composite_re, corrected_re_high_part, corrected_re_round), error_value(composite_im, corrected_im_high_part, corrected_im_round)};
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

    function automatic logic signed [11:0] error_value(input logic signed [11:0] composite_part, input logic signed [20:0] high, input logic round);
        logic signed [14:0] difference;
        if (high[20:13] != '0 && high[20:13] != '1) begin
            return high[20] ? 12'sd2047 : -12'sd2048;
        end
        difference = 15'(composite_part) + ~15'($signed(high[13:0])) + 15'(!round);
        if (difference[14:11] != '0 && difference[14:11] != '1) begin
            return difference[14] ? -12'sd2048 : 12'sd2047;
        end
        return difference[11:0];
    endfunction

endmodule
