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
    // y_a = sat(rnd(sum, 12), 12)
    logic signed [27:0] interpolated_re_biased;
    logic signed [27:0] interpolated_im_biased;
    logic signed [15:0] interpolated_re_rounded;
    logic signed [15:0] interpolated_im_rounded;
    logic signed [11:0] aligned_re;
    logic signed [11:0] aligned_im;

    assign interpolated_re_biased = interpolated_re + 28'sd2048 - 28'(interpolated_re[27]);
    assign interpolated_im_biased = interpolated_im + 28'sd2048 - 28'(interpolated_im[27]);
    assign interpolated_re_rounded = 16'(interpolated_re_biased >>> 12);
    assign interpolated_im_rounded = 16'(interpolated_im_biased >>> 12);

    always_ff @(posedge clk) begin
        aligned_re <= saturate(22'(interpolated_re_rounded));
        aligned_im <= saturate(22'(interpolated_im_rounded));
    end

    // C5 GAIN PRODUCTS
    logic signed [35:0] gain_product [0:3];
    logic signed [35:0] gain_product_full [0:3];

    assign gain_product_full[0] = gain_re * aligned_re;
    assign gain_product_full[1] = gain_im * aligned_im;
    assign gain_product_full[2] = gain_re * aligned_im;
    assign gain_product_full[3] = gain_im * aligned_re;

    always_ff @(posedge clk) begin
        for (int k = 0; k < 4; k++) begin
            gain_product[k] <= gain_product_full[k];
        end
    end

    // C6 CORRECTED FEEDBACK
    logic signed [36:0] corrected_re;
    logic signed [36:0] corrected_im;
    logic signed [36:0] corrected_re_sum;
    logic signed [36:0] corrected_im_sum;

    assign corrected_re_sum = gain_product[0] - gain_product[1];
    assign corrected_im_sum = gain_product[2] + gain_product[3];

    always_ff @(posedge clk) begin
        corrected_re <= corrected_re_sum;
        corrected_im <= corrected_im_sum;
    end

    // C7 ERROR
    // e = sat(x12 - rnd(g_new * y_a, 16), 12), subtracted at full width.
    logic signed [36:0] corrected_re_biased;
    logic signed [36:0] corrected_im_biased;
    logic signed [20:0] corrected_re_rounded;
    logic signed [20:0] corrected_im_rounded;
    logic signed [21:0] error_re_full;
    logic signed [21:0] error_im_full;
    logic signed [11:0] composite_re;
    logic signed [11:0] composite_im;

    assign corrected_re_biased = corrected_re + 37'sd32768 - 37'(corrected_re[36]);
    assign corrected_im_biased = corrected_im + 37'sd32768 - 37'(corrected_im[36]);
    assign corrected_re_rounded = 21'(corrected_re_biased >>> 16);
    assign corrected_im_rounded = 21'(corrected_im_biased >>> 16);
    assign composite_re = composite_line[6][23:12];
    assign composite_im = composite_line[6][11:0];
    assign error_re_full = 22'(composite_re) - 22'(corrected_re_rounded);
    assign error_im_full = 22'(composite_im) - 22'(corrected_im_rounded);

    logic [23:0] error_register;

    always_ff @(posedge clk) begin
        error_register <= {saturate(error_re_full), saturate(error_im_full)};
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
    function automatic logic signed [11:0] saturate(input logic signed [21:0] value);
        if (value > 22'sd2047) begin
            return 12'sd2047;
        end
        if (value < -22'sd2048) begin
            return -12'sd2048;
        end
        return 12'(value);
    endfunction

endmodule
