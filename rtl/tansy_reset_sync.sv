// Reset synchronizer with asynchronous assertion, release on the clock, and a scan bypass.
module tansy_reset_sync (
    input  logic clk,
    input  logic reset_n,
    input  logic scan_mode,
    output logic reset_n_out
);

    logic [1:0] stage;

    always_ff @(posedge clk or negedge reset_n) begin
        if (!reset_n) begin
            stage <= 2'b00;
        end else begin
            stage[0] <= 1'b1;
            stage[1] <= stage[0];
        end
    end

    // The chain is bypassed in scan mode so that the tester controls every flop's reset.
    assign reset_n_out = scan_mode ? reset_n : stage[1];

endmodule
