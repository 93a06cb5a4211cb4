`timescale 1ns/100fs

module four_state_tb;

  localparam realtime CORE_PERIOD   = 7.407;
  localparam realtime FABRIC_PERIOD = 20.0;
  localparam realtime FABRIC_OFFSET = 3.1;                // keeps the two clocks' edges apart
  localparam realtime RESET_LENGTH  = 16 * FABRIC_PERIOD;  // the specification's minimum
  localparam realtime RESET_MARGIN  = 1.3;                 // release away from both clocks' edges

  localparam logic [31:0] STATUS_READ     = 32'h405A_0010;  // READ_REG, tag 0x5A, STATUS
  localparam logic [31:0] STATUS_RESPONSE = 32'h405A_0000;
  localparam logic [31:0] IDENTITY_WORD   = 32'h4000_0000;

  logic        clk = 1'b0;
  logic        fab_clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        fab_rst_n = 1'b0;
  logic [31:0] pkt_in_data = 32'd0;
  logic        pkt_in_last = 1'b0;
  logic        pkt_in_valid = 1'b0;

  wire  [31:0] coef_data;
  wire  [2:0]  coef_index;
  wire         coef_write;
  wire         coef_commit;
  wire         pkt_in_ready;
  wire  [31:0] pkt_out_data;
  wire         pkt_out_last;
  wire         pkt_out_valid;
  wire  [7:0]  scan_out;

  tansy_dpd dut (
    .clk           (clk),
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .tx_data       (32'd0),
    .tx_valid      (1'b0),
    .fb_data       (32'd0),
    .fb_valid      (1'b0),
    .coef_data     (coef_data),
    .coef_index    (coef_index),
    .coef_write    (coef_write),
    .coef_commit   (coef_commit),
    .pkt_in_data   (pkt_in_data),
    .pkt_in_last   (pkt_in_last),
    .pkt_in_valid  (pkt_in_valid),
    .pkt_in_ready  (pkt_in_ready),
    .pkt_out_data  (pkt_out_data),
    .pkt_out_last  (pkt_out_last),
    .pkt_out_valid (pkt_out_valid),
    .pkt_out_ready (1'b1),
    .scan_en       (1'b0),
    .scan_mode     (1'b0),
    .scan_in       (8'd0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CORE_PERIOD / 2) clk = ~clk;

  initial begin
    #(FABRIC_OFFSET);
    forever #(FABRIC_PERIOD / 2) fab_clk = ~fab_clk;
  end

  // CHECK COUNTERS
  typedef enum int {
    COEF_WRITE, COEF_COMMIT, COEF_INDEX, PKT_IN_READY, PKT_OUT_VALID, PKT_OUT_LAST, SCAN_OUT,
    COEF_DATA, PKT_OUT_DATA, CHECKS
  } check_t;

  bit      checking = 1'b0;
  int      samples [CHECKS];
  int      unknown [CHECKS];
  realtime first_unknown [CHECKS];
  bit      [31:0] unknown_bits [CHECKS];  // every bit seen unknown

  task automatic sample(input check_t check, input logic [31:0] value);
    logic [31:0] bits;
    for (int k = 0; k < 32; k++) bits[k] = $isunknown(value[k]);
    samples[check]++;
    if (bits != 0) begin
      if (unknown[check] == 0) first_unknown[check] = $realtime;
      unknown[check]++;
      unknown_bits[check] |= bits;
    end
  endtask

  logic [7:0] fabric_chains;  // chains that end on a fab_clk flop

  // Outputs are sampled on the falling edge of their own clock, half a cycle after they change.
  always @(negedge clk) if (checking) begin
    sample(COEF_WRITE, coef_write);
    sample(COEF_COMMIT, coef_commit);
    sample(COEF_INDEX, coef_index);
    sample(SCAN_OUT, scan_out & ~fabric_chains);
    if (coef_write !== 1'b0) sample(COEF_DATA, coef_data);
  end

  always @(negedge fab_clk) if (checking) begin
    sample(PKT_IN_READY, pkt_in_ready);
    sample(PKT_OUT_VALID, pkt_out_valid);
    sample(PKT_OUT_LAST, pkt_out_last);
    sample(SCAN_OUT, scan_out & fabric_chains);
    if (pkt_out_valid !== 1'b0) sample(PKT_OUT_DATA, pkt_out_data);
  end

  // COEFFICIENT PORT
  logic [31:0] written [$];
  logic [2:0]  written_index [$];
  int          commits;
  int          writes_at_commit = -1;

  always @(posedge clk) if (checking) begin
    if (coef_write === 1'b1) begin
      written.push_back(coef_data);
      written_index.push_back(coef_index);
    end
    if (coef_commit === 1'b1) begin
      if (commits == 0) writes_at_commit = written.size();
      commits++;
    end
  end

  // RESPONSES
  logic [31:0] response [$];
  logic        response_last [$];

  always @(posedge fab_clk) if (checking && pkt_out_valid === 1'b1) begin
    response.push_back(pkt_out_data);
    response_last.push_back(pkt_out_last);
  end

  task automatic report(input string name, input bit ok, input string message);
    $display("result %s %s %s", name, ok ? "pass" : "fail", message);
  endtask

  task automatic report_unknown(input check_t check);
    string name;
    name = check.name();
    if (samples[check] == 0)
      report(name, 1'b0, "never sampled");
    else if (unknown[check] == 0)
      report(name, 1'b1, $sformatf("known in all %0d samples", samples[check]));
    else
      report(name, 1'b0, $sformatf("unknown in %0d of %0d samples, first at %.1f ns, bits %0h",
                                   unknown[check], samples[check], first_unknown[check], unknown_bits[check]));
  endtask

  int    cycles;
  int    ready_wait;
  bit    identity_ok;
  bit    sent;

  // RESET, REQUEST AND REPORT
  initial begin
    if (!$value$plusargs("cycles=%d", cycles)) $fatal(1, "no +cycles given");
    if (!$value$plusargs("fabric_chains=%h", fabric_chains)) $fatal(1, "no +fabric_chains given");

    #(RESET_LENGTH + RESET_MARGIN);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    checking = 1'b1;
    $display("resets released at %.1f ns", $realtime);

    // One status read once the fabric side takes words again.
    fork
      begin
        @(negedge fab_clk);
        while (pkt_in_ready !== 1'b1 && ready_wait < 100) begin
          @(negedge fab_clk);
          ready_wait++;
        end
        if (pkt_in_ready === 1'b1) begin
          pkt_in_data = STATUS_READ;
          pkt_in_last = 1'b1;
          pkt_in_valid = 1'b1;
          @(posedge fab_clk);
          @(negedge fab_clk);
          pkt_in_valid = 1'b0;
          pkt_in_last = 1'b0;
          pkt_in_data = 32'd0;
          sent = 1'b1;
          $display("status read sent at %.1f ns", $realtime);
        end
      end
    join_none

    repeat (cycles) @(posedge clk);
    @(negedge clk);
    checking = 1'b0;

    for (int check = 0; check < CHECKS; check++) report_unknown(check_t'(check));

    identity_ok = written.size() == 6 && commits == 1 && writes_at_commit == 6;
    for (int k = 0; k < written.size(); k++) begin
      $display("coef_write %0d index %b data %h", k, written_index[k], written[k]);
      if (written_index[k] !== k[2:0] || written[k] !== (k == 0 ? IDENTITY_WORD : 32'd0)) identity_ok = 1'b0;
    end
    if (commits == 0)
      report("identity_set", identity_ok, $sformatf("%0d writes and no commit", written.size()));
    else
      report("identity_set", identity_ok, $sformatf("%0d writes and %0d commits, the first after write %0d",
                                                   written.size(), commits, writes_at_commit));

    for (int k = 0; k < response.size(); k++)
      $display("response %0d data %h last %b", k, response[k], response_last[k]);
    if (!sent)
      report("status_read", 1'b0, $sformatf("pkt_in_ready not high within %0d fab_clk cycles", ready_wait));
    else if (response.size() != 2 || response[0] !== STATUS_RESPONSE || response_last[0] !== 1'b0
             || response_last[1] !== 1'b1 || $isunknown(response[1]) || (response[1] & ~32'h10) !== 32'h100)
      report("status_read", 1'b0, $sformatf("%0d response words, not the header %h and a status of 100 or 110",
                                           response.size(), STATUS_RESPONSE));
    else
      report("status_read", 1'b1, $sformatf("header %h, status %h", response[0], response[1]));

    $finish;
  end

endmodule
