// Captures against their frozen form: the same outputs, and the same macro inputs wherever a macro uses them.
module capture_equivalence (
    input logic        clk,
    input logic        scan_mode,
    input logic        scan_enable,
    input logic        write_enable,
    input logic [9:0]  write_index,
    input logic [31:0] composite_word,
    input logic [31:0] feedback_word,
    input logic        read_enable,
    input logic [9:0]  read_address_composite,
    input logic [9:0]  read_address_feedback
);

    // RESET
    // Flops without a reset start at zero in both units (setundef -init in the script).
    logic reset_n;
    logic started;

    initial started = 1'b0;

    always_ff @(posedge clk) begin
        started <= 1'b1;
    end

    assign reset_n = started;

    // The clock toggles at every step of the proof (multiclock).
    clock_toggle u_clock_toggle (
        .clk (clk)
    );

    // FROZEN AND CURRENT UNITS
    logic [23:0] frozen_composite;
    logic [23:0] frozen_feedback;
    logic [23:0] current_composite;
    logic [23:0] current_feedback;

    tansy_capture_frozen u_frozen (
        .clk                    (clk),
        .reset_n                (reset_n),
        .scan_mode              (scan_mode),
        .write_enable           (write_enable),
        .write_index            (write_index),
        .composite_word         (composite_word),
        .feedback_word          (feedback_word),
        .read_enable            (read_enable),
        .read_address_composite (read_address_composite),
        .read_address_feedback  (read_address_feedback),
        .composite_operand      (frozen_composite),
        .feedback_operand       (frozen_feedback)
    );

    tansy_capture u_current (
        .clk                    (clk),
        .reset_n                (reset_n),
        .scan_mode              (scan_mode),
        .scan_enable            (scan_enable),
        .write_enable           (write_enable),
        .write_index            (write_index),
        .composite_word         (composite_word),
        .feedback_word          (feedback_word),
        .read_enable            (read_enable),
        .read_address_composite (read_address_composite),
        .read_address_feedback  (read_address_feedback),
        .composite_operand      (current_composite),
        .feedback_operand       (current_feedback)
    );

    // PROPERTIES
    // A macro ignores its data pins unless it is enabled for a write, and its address and
    // read enable unless it is enabled.
    always_comb begin
        if (reset_n) begin
            assert (current_composite == frozen_composite);
            assert (current_feedback == frozen_feedback);
        end
    end

    for (genvar bank = 0; bank < 4; bank++) begin : gen_bank
        always_comb begin
            if (reset_n) begin
                assert (u_current.gen_bank[bank].u_composite.u_macro.A_MEN == u_frozen.gen_bank[bank].u_composite.u_macro.A_MEN);
                assert (u_current.gen_bank[bank].u_composite.u_macro.A_WEN == u_frozen.gen_bank[bank].u_composite.u_macro.A_WEN);
                assert (u_current.gen_bank[bank].u_composite.u_macro.A_REN == u_frozen.gen_bank[bank].u_composite.u_macro.A_REN);
                assert (u_current.gen_bank[bank].u_composite.u_macro.A_ADDR == u_frozen.gen_bank[bank].u_composite.u_macro.A_ADDR);
                assert (!(u_frozen.gen_bank[bank].u_composite.u_macro.A_MEN & u_frozen.gen_bank[bank].u_composite.u_macro.A_WEN) || u_current.gen_bank[bank].u_composite.u_macro.A_DIN == u_frozen.gen_bank[bank].u_composite.u_macro.A_DIN);
                assert (u_current.gen_bank[bank].u_feedback.u_macro.A_MEN == u_frozen.gen_bank[bank].u_feedback.u_macro.A_MEN);
                assert (u_current.gen_bank[bank].u_feedback.u_macro.A_WEN == u_frozen.gen_bank[bank].u_feedback.u_macro.A_WEN);
                assert (u_current.gen_bank[bank].u_feedback.u_macro.A_REN == u_frozen.gen_bank[bank].u_feedback.u_macro.A_REN);
                assert (u_current.gen_bank[bank].u_feedback.u_macro.A_ADDR == u_frozen.gen_bank[bank].u_feedback.u_macro.A_ADDR);
                assert (!(u_frozen.gen_bank[bank].u_feedback.u_macro.A_MEN & u_frozen.gen_bank[bank].u_feedback.u_macro.A_WEN) || u_current.gen_bank[bank].u_feedback.u_macro.A_DIN == u_frozen.gen_bank[bank].u_feedback.u_macro.A_DIN);
            end
        end

        // INDUCTION STRENGTHENING
        always_comb begin
            if (reset_n) begin
                assert (u_current.gen_bank[bank].u_composite.u_macro.A_DOUT == u_frozen.gen_bank[bank].u_composite.u_macro.A_DOUT);
                assert (u_current.gen_bank[bank].u_feedback.u_macro.A_DOUT == u_frozen.gen_bank[bank].u_feedback.u_macro.A_DOUT);
                assert (u_current.gen_bank[bank].composite_data == u_frozen.gen_bank[bank].composite_data);
                assert (u_current.gen_bank[bank].feedback_data == u_frozen.gen_bank[bank].feedback_data);
            end
        end
    end

    always_comb begin
        if (reset_n) begin
            for (int stage = 0; stage < 3; stage++) begin
                assert (u_current.composite_bank[stage] == u_frozen.composite_bank[stage]);
                assert (u_current.feedback_bank[stage] == u_frozen.feedback_bank[stage]);
            end
            assert (u_current.composite_sample == u_frozen.composite_sample);
            assert (u_current.feedback_sample == u_frozen.feedback_sample);
        end
    end

endmodule
