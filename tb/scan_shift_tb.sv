`timescale 1ns/1ps

module scan_shift_tb;

  localparam time PERIOD = 50ns;

  logic        clock = 1'b0;
  logic [7:0]  scan_in = 8'd0;
  wire  [7:0]  scan_out;

  wire  [31:0] coef_data;
  wire  [2:0]  coef_index;
  wire         coef_write;
  wire         coef_commit;
  wire         pkt_in_ready;
  wire  [31:0] pkt_out_data;
  wire         pkt_out_last;
  wire         pkt_out_valid;

  // Both clock ports carry the one shift clock, and the resets stay high because scan_mode
  // bypasses their synchronizers.
  tansy_dpd dut (
    .clk           (clock),
    .fab_clk       (clock),
    .rst_n         (1'b1),
    .fab_rst_n     (1'b1),
    .tx_data       (32'd0),
    .tx_valid      (1'b0),
    .fb_data       (32'd0),
    .fb_valid      (1'b0),
    .coef_data     (coef_data),
    .coef_index    (coef_index),
    .coef_write    (coef_write),
    .coef_commit   (coef_commit),
    .pkt_in_data   (32'd0),
    .pkt_in_last   (1'b0),
    .pkt_in_valid  (1'b0),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b0),
    .scan_en       (1'b1),
    .scan_mode     (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  int    cycles;
  int    seed;
  int    trace;
  string trace_name;

  // SHIFT
  // Each trace line holds the scan_in word for the coming rising edge and the scan_out word seen
  // just before it, so a chain of L flops shows on line n the bit it was given on line n - L.
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles given");
    if (!$value$plusargs("trace=%s", trace_name)) $fatal(1, "no +trace given");
    if (!$value$plusargs("seed=%d", seed)) seed = 1;

    trace = $fopen(trace_name, "w");
    if (trace == 0) $fatal(1, "cannot write %s", trace_name);

    for (int n = 0; n < cycles; n++) begin
      scan_in = $random(seed);
      $fdisplay(trace, "%b %b", scan_in, scan_out);
      #(PERIOD / 2) clock = 1'b1;
      #(PERIOD / 2) clock = 1'b0;
    end

    $fclose(trace);
    $display("shifted %0d cycles", cycles);
    $finish;
  end

endmodule
