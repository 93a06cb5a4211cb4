// Sequential radix-2 divider with a rounded, saturated 24-bit quotient.
module tansy_solver_divider (
    input  logic               clk,
    input  logic               reset_n,
    input  logic               scan_enable,
    input  logic               start,
    input  logic               abort,
    input  logic signed [48:0] numerator,
    input  logic [1:0]         numerator_shift,  // numerator times 2**4, 2**16, 2**20 or 2**28
    input  logic               negate,           // divide the negated numerator
    input  logic [47:0]        denominator,      // positive
    output logic               done,             // quotient valid in this cycle
    output logic signed [23:0] quotient
);

    localparam int STEPS = 25;

    logic [24:0] low_magnitude;
    logic [23:0] high_magnitude;
    logic [48:0] magnitude_held;
    logic [52:0] remainder_start;
    logic [24:0] dividend_low;

    logic        busy;
    logic        loading;                 // first cycle: low half of the magnitude
    logic        completing;              // second cycle: high half of the magnitude
    logic        shifting;                // third cycle: shift of the magnitude
    logic        checking;                // fourth cycle: is the quotient 2**25 or more
    logic        rounding;                // after the last step: register the quotient
    logic        low_set;                 // a bit of the numerator's low half is set
    logic        start_clock;
    logic        step_clock;
    logic [47:0] divisor;
    logic signed [48:0] numerator_held;
    logic [1:0]  shift_held;
    logic [47:0] remainder;
    logic        remainder_high;          // start remainder has bits above 47
    logic [24:0] dividend;                // dividend bits still to come
    logic [24:0] quotient_bits;           // Q so far
    logic [25:0] quotient_plus;           // Q + 1
    logic [25:0] quotient_minus;          // Q - 1
    logic        result_negative;
    logic        overflow;
    logic [4:0]  step;
    logic signed [23:0] rounded;

    logic [48:0] trial;
    logic [49:0] difference_sum;
    logic [48:0] difference;
    logic        fits;
    logic        step_fits;

    // START
    // The divider finds Q = floor(2|n| / d) to 25 bits, so that the rounded
    // quotient floor((Q + 1) / 2) and its negation come from the Q + 1 and Q - 1
    // registers without an adder. The operands are held at the start. The negation
    // of the numerator takes the two cycles after it, a half in each, and its shift
    // a third, because synthesis maps the negation's carry as a chain of gates.
    // Bit i of -x is bit i of x inverted where a lower bit of x is set.
    always_comb begin
        logic lower_set;
        lower_set = 1'b0;
        for (int i = 0; i < 25; i++) begin
            low_magnitude[i] = numerator_held[i] ^ (numerator_held[48] & lower_set);
            lower_set = lower_set | numerator_held[i];
        end
    end

    always_comb begin
        logic lower_set;
        lower_set = low_set;
        for (int i = 0; i < 24; i++) begin
            high_magnitude[i] = numerator_held[25 + i] ^ (numerator_held[48] & lower_set);
            lower_set = lower_set | numerator_held[25 + i];
        end
    end

    always_comb begin
        case (shift_held)
            2'd0: begin
                remainder_start = 53'(magnitude_held[48:20]);
                dividend_low = {magnitude_held[19:0], 5'b0};
            end
            2'd1: begin
                remainder_start = 53'(magnitude_held[48:8]);
                dividend_low = {magnitude_held[7:0], 17'b0};
            end
            2'd2: begin
                remainder_start = 53'(magnitude_held[48:4]);
                dividend_low = {magnitude_held[3:0], 21'b0};
            end
            default: begin
                remainder_start = {magnitude_held, 4'b0};
                dividend_low = '0;
            end
        endcase
    end

    // STEPS
    // The start remainder is loaded one bit to the right, with its low bit at the
    // top of the dividend (whose own low bit is always zero), so that the check cycle
    // compares it with the divisor as an ordinary step. The check keeps the quotient
    // and takes the trial value. The subtraction is the conditional-sum adder,
    // because a plain one is mapped as a carry chain that missed the clock. A one
    // below both operands is the carry-in of trial - divisor.
    assign trial = {remainder, dividend[24]};

    tansy_accumulate_adder #(
        .WIDTH (50)
    ) u_step_adder (
        .a   ({trial, 1'b1}),
        .b   ({~{1'b0, divisor}, 1'b1}),
        .sum (difference_sum)
    );

    assign difference = difference_sum[49:1];
    assign fits = !difference[48];
    assign step_fits = fits & !checking;

    tansy_clock_gate u_start_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (start),
        .test_enable (scan_enable),
        .gated_clk   (start_clock)
    );

    tansy_clock_gate u_step_gate (
        .clk         (clk),
        .reset_n     (reset_n),
        .enable      (start || busy),
        .test_enable (scan_enable),
        .gated_clk   (step_clock)
    );

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (abort) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
            done <= 1'b0;
        end else if (busy) begin
            if (rounding) begin
                busy <= 1'b0;
                done <= 1'b1;
            end
        end else begin
            done <= 1'b0;
        end
    end

    always_ff @(posedge start_clock or negedge reset_n) begin
        if (!reset_n) begin
            divisor <= '0;
            numerator_held <= '0;
            shift_held <= '0;
            result_negative <= 1'b0;
        end else begin
            divisor <= denominator;
            numerator_held <= numerator;
            shift_held <= numerator_shift;
            result_negative <= numerator[48] ^ negate;
        end
    end

    always_ff @(posedge step_clock or negedge reset_n) begin
        if (!reset_n) begin
            loading <= 1'b0;
            completing <= 1'b0;
            shifting <= 1'b0;
            checking <= 1'b0;
            rounding <= 1'b0;
            low_set <= 1'b0;
            overflow <= 1'b0;
            magnitude_held <= '0;
            remainder_high <= 1'b0;
            step <= '0;
            remainder <= '0;
            dividend <= '0;
            quotient_bits <= '0;
            quotient_plus <= '0;
            quotient_minus <= '0;
            quotient <= '0;
        end else if (start) begin
            loading <= 1'b1;
            completing <= 1'b0;
            shifting <= 1'b0;
            checking <= 1'b0;
            rounding <= 1'b0;
            step <= '0;
            quotient_bits <= '0;
            quotient_plus <= 26'd1;
            quotient_minus <= '1;
        end else if (loading) begin
            loading <= 1'b0;
            completing <= 1'b1;
            low_set <= numerator_held[24:0] != '0;
            magnitude_held[24:0] <= low_magnitude;
        end else if (completing) begin
            completing <= 1'b0;
            shifting <= 1'b1;
            magnitude_held[48:25] <= high_magnitude;
        end else if (shifting) begin
            shifting <= 1'b0;
            checking <= 1'b1;
            remainder_high <= remainder_start[52:48] != '0;
            remainder <= {1'b0, remainder_start[47:1]};
            dividend <= {remainder_start[0], dividend_low[24:1]};
        end else if (rounding) begin
            rounding <= 1'b0;
            quotient <= rounded;
        end else begin
            if (checking) begin
                checking <= 1'b0;
                overflow <= remainder_high || fits;
            end else begin
                step <= step + 5'd1;
                rounding <= step == 5'(STEPS - 1);
            end
            remainder <= step_fits ? difference[47:0] : trial[47:0];
            dividend <= {dividend[23:0], 1'b0};
            quotient_bits <= {quotient_bits[23:0], step_fits};
            quotient_plus <= step_fits ? {quotient_plus[24:0], 1'b0} : {quotient_bits, 1'b1};
            quotient_minus <= step_fits ? {quotient_bits, 1'b0} : {quotient_minus[24:0], 1'b1};
        end
    end

    // QUOTIENT
    // rdiv rounds half away from zero: (Q + 1) / 2, and for a negative result
    // -(Q + 1) / 2 = ~((Q - 1) / 2). The rounded quotient is registered in a cycle
    // of its own, because its compares in the solver missed the clock behind this mux.
    always_comb begin
        if (result_negative) begin
            if (quotient_minus[25]) begin
                rounded = '0;
            end else if (overflow || quotient_minus[24]) begin
                rounded = 24'sh800000;
            end else begin
                rounded = ~quotient_minus[24:1];
            end
        end else begin
            if (overflow || quotient_plus[25:24] != '0) begin
                rounded = 24'sh7FFFFF;
            end else begin
                rounded = quotient_plus[24:1];
            end
        end
    end

endmodule
