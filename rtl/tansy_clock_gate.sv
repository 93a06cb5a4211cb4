// Clock gate wrapper around the kit's latch-based gate with a test enable.
module tansy_clock_gate (
    input  logic clk,
    input  logic reset_n,
    input  logic enable,
    input  logic test_enable,
    output logic gated_clk
);

    // The gate stays open while its domain is in reset, so that the flops behind it see edges
    // and take their reset value from any start state, also when the reset never falls.
    logic gate_open;

    assign gate_open = enable | ~reset_n;

    sg13g2_slgcp_1 u_cell (
        .GCLK (gated_clk),
        .GATE (gate_open),
        .CLK  (clk),
        .SCE  (test_enable)
    );

endmodule
