// Assumption that the clock toggles at every step of a multiclock proof.
module clock_toggle (input clk);
    reg last;
    always @($global_clock) begin
        last <= clk;
        assume (clk != last);
    end
endmodule
