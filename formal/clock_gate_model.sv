// Proof model of the kit's clock gate, without its latch.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic GATE,
    input  logic CLK,
    input  logic SCE
);

    assign GCLK = CLK & (GATE | SCE);

endmodule
