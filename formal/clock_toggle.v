module clock_toggle (input clk);
    reg last;
    always @($global_clock) begin
        last <= clk;
        assume (clk != last);
    end
endmodule
