// Formal model of the kit's latch clock gate: the enable is latched while the clock is low.
module sg13g2_slgcp_1 (
    output logic GCLK,
    input  logic CLK,
    input  logic GATE,
    input  logic SCE
);

    logic enable_latched;

    always_latch begin
        if (!CLK) begin
            enable_latched = GATE | SCE;
        end
    end

    assign GCLK = CLK & enable_latched;

endmodule
