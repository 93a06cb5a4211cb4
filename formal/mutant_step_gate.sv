// The divider against a second copy whose step clock gate the proof script holds open.
module mutant_step_gate (
    input  logic               reset_n,
    input  logic               scan_enable,
    input  logic               start,
    input  logic               abort,
    input  logic signed [48:0] numerator,
    input  logic [1:0]         numerator_shift,
    input  logic               negate,
    input  logic [47:0]        denominator
);

    parameter bit STRICT = 1'b0;

    // CLOCK
    // clk toggles at every step of the solver.
    logic clk = 1'b0;

    always @($global_clock) begin
        clk <= !clk;
    end

    // INPUTS
    // Inputs change only with the falling clock, as they would behind registers on the rising
    // edge, and the first steps hold the reset. Scan is off in the function being compared.
    logic [2:0] steps = 3'd0;

    always @($global_clock) begin
        if (steps != 3'd7) begin
            steps <= steps + 3'd1;
        end
        if (steps < 3'd3) begin
            assume (!reset_n);
        end
        assume (!scan_enable);
        if (steps != 3'd0 && !$fell(clk)) begin
            assume ($stable(reset_n));
            assume ($stable(start));
            assume ($stable(abort));
            assume ($stable(numerator));
            assume ($stable(numerator_shift));
            assume ($stable(negate));
            assume ($stable(denominator));
        end
    end

    // COPIES
    logic               done_original;
    logic               done_mutant;
    logic signed [23:0] quotient_original;
    logic signed [23:0] quotient_mutant;

    tansy_solver_divider original (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_enable     (scan_enable),
        .start           (start),
        .abort           (abort),
        .numerator       (numerator),
        .numerator_shift (numerator_shift),
        .negate          (negate),
        .denominator     (denominator),
        .done            (done_original),
        .quotient        (quotient_original)
    );

    tansy_solver_divider mutant (
        .clk             (clk),
        .reset_n         (reset_n),
        .scan_enable     (scan_enable),
        .start           (start),
        .abort           (abort),
        .numerator       (numerator),
        .numerator_shift (numerator_shift),
        .negate          (negate),
        .denominator     (denominator),
        .done            (done_mutant),
        .quotient        (quotient_mutant)
    );

    // INTERNAL STATE
    // The proof script connects these to registers of the two copies. They give the proof its
    // invariant: both copies hold the same step registers for as long as a division needs them.
    logic        busy_original;
    logic        busy_mutant;
    logic        loading_original;
    logic        loading_mutant;
    logic        completing_original;
    logic        completing_mutant;
    logic        shifting_original;
    logic        shifting_mutant;
    logic        checking_original;
    logic        checking_mutant;
    logic        rounding_original;
    logic        rounding_mutant;
    logic [4:0]  step_original;
    logic [4:0]  step_mutant;
    logic        low_set_original;
    logic        low_set_mutant;
    logic        remainder_high_original;
    logic        remainder_high_mutant;
    logic        overflow_original;
    logic        overflow_mutant;
    logic [48:0] magnitude_held_original;
    logic [48:0] magnitude_held_mutant;
    logic [47:0] remainder_original;
    logic [47:0] remainder_mutant;
    logic [24:0] dividend_original;
    logic [24:0] dividend_mutant;
    logic [24:0] quotient_bits_original;
    logic [24:0] quotient_bits_mutant;
    logic [25:0] quotient_plus_original;
    logic [25:0] quotient_plus_mutant;
    logic [25:0] quotient_minus_original;
    logic [25:0] quotient_minus_mutant;
    logic [47:0] divisor_original;
    logic [47:0] divisor_mutant;
    logic [48:0] numerator_held_original;
    logic [48:0] numerator_held_mutant;
    logic [1:0]  shift_held_original;
    logic [1:0]  shift_held_mutant;
    logic        result_negative_original;
    logic        result_negative_mutant;

    // PROPERTIES
    // The solver reads the quotient only in a cycle with done, so the quotient is compared there.
    // STRICT compares it in every cycle, which the mutant must fail.
    always @($global_clock) begin
        if (steps >= 3'd3) begin
            assert (done_mutant == done_original);
            if (done_original || STRICT) begin
                assert (quotient_mutant == quotient_original);
            end

            assert (divisor_mutant == divisor_original);
            assert (numerator_held_mutant == numerator_held_original);
            assert (shift_held_mutant == shift_held_original);
            assert (result_negative_mutant == result_negative_original);
            assert (busy_mutant == busy_original);
            if (busy_original) begin
                assert (loading_mutant == loading_original);
                assert (completing_mutant == completing_original);
                assert (shifting_mutant == shifting_original);
                assert (checking_mutant == checking_original);
                assert (rounding_mutant == rounding_original);
                assert (step_mutant == step_original);
                assert (quotient_bits_mutant == quotient_bits_original);
                assert (quotient_plus_mutant == quotient_plus_original);
                assert (quotient_minus_mutant == quotient_minus_original);
                if (!loading_original) begin
                    assert (low_set_mutant == low_set_original);
                    assert (magnitude_held_mutant[24:0] == magnitude_held_original[24:0]);
                    if (!completing_original) begin
                        assert (magnitude_held_mutant == magnitude_held_original);
                        if (!shifting_original) begin
                            assert (remainder_mutant == remainder_original);
                            assert (dividend_mutant == dividend_original);
                            assert (remainder_high_mutant == remainder_high_original);
                            if (!checking_original) begin
                                assert (overflow_mutant == overflow_original);
                            end
                        end
                    end
                end
            end
        end
    end

endmodule
