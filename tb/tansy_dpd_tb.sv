`timescale 1ns/1ps

module tansy_dpd_tb;

  // COMMAND CODES
  localparam logic [3:0] OP_TRIGGER   = 4'h1;
  localparam logic [3:0] OP_ABORT     = 4'h2;
  localparam logic [3:0] OP_WRITE_REG = 4'h3;
  localparam logic [3:0] OP_READ_REG  = 4'h4;
  localparam logic [3:0] OP_READ_COEF = 4'h5;
  localparam logic [3:0] OP_LOAD_COEF = 4'h6;
  localparam logic [3:0] OP_CUT       = 4'hF;

  localparam int RESULT_ACCEPTED   = 0;
  localparam int RESULT_REFUSED    = 1;
  localparam int RESULT_BAD_PACKET = 2;
  localparam int RESULT_CUT        = 3;
  localparam int ACCEPTED          = 1 << RESULT_ACCEPTED;
  localparam int REFUSED           = 1 << RESULT_REFUSED;
  localparam int BAD_PACKET        = 1 << RESULT_BAD_PACKET;

  localparam int ERROR_OK                 = 0;
  localparam int ERROR_CAPTURE_GAP        = 1;
  localparam int ERROR_CAPTURE_TIMEOUT    = 2;
  localparam int ERROR_PEAK_ON_EDGE       = 3;
  localparam int ERROR_LOW_COMPOSITE      = 4;
  localparam int ERROR_LOW_FEEDBACK       = 5;
  localparam int ERROR_LOW_CORRELATION    = 6;
  localparam int ERROR_NON_POSITIVE_PIVOT = 7;
  localparam int ERROR_ABORTED            = 8;
  localparam int ERROR_BAD_WINDOW         = 9;

  // REGISTERS
  localparam logic [7:0] REG_WINDOW            = 8'h01;
  localparam logic [7:0] REG_DAMPING           = 8'h02;
  localparam logic [7:0] REG_STEP_SHIFT        = 8'h03;
  localparam logic [7:0] REG_COMPOSITE_FLOOR   = 8'h04;
  localparam logic [7:0] REG_FEEDBACK_FLOOR    = 8'h05;
  localparam logic [7:0] REG_CORRELATION_FLOOR = 8'h06;
  localparam logic [7:0] REG_STATUS            = 8'h10;
  localparam logic [7:0] REG_UPDATES           = 8'h11;
  localparam logic [7:0] REG_REFUSED           = 8'h12;
  localparam logic [7:0] REG_LAG               = 8'h13;
  localparam logic [7:0] REG_GAIN_I            = 8'h14;
  localparam logic [7:0] REG_GAIN_Q            = 8'h15;

  localparam logic [7:0]  CONFIG_ADDRESS [6] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06};
  localparam logic [31:0] CONFIG_RESET   [6] = '{32'd16, 32'h0000_0100, 32'd1, 32'h0001_0000, 32'h0001_0000, 32'h0000_E000};
  localparam logic [31:0] CONFIG_MASK    [6] = '{32'h1F, 32'hFFFF, 32'hF, 32'hFFFF_FFFF, 32'hFFFF_FFFF, 32'h1_FFFF};

  localparam logic [31:0] STATUS_BUSY       = 32'h010;
  localparam logic [31:0] STATUS_GAIN_VALID = 32'h020;
  localparam logic [31:0] STATUS_SATURATED  = 32'h040;
  localparam logic [31:0] STATUS_CORE_RESET = 32'h100;

  typedef logic [31:0] coefficient_set [6];

  localparam logic [31:0] IDENTITY [6] = '{32'h4000_0000, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};

  // VECTOR FILES
  localparam int BLOCK_WORDS  = 2080;
  localparam int MAX_UPDATES  = 8;
  localparam int VECTOR_WORDS = 1 + BLOCK_WORDS * MAX_UPDATES;
  localparam int SAMPLES      = 1024;

  // TIMING
  localparam real FAB_HALF_NS = 10.0;
  localparam real RESET_NS    = 320.0;      // minimum reset length, 16 fab_clk periods
  localparam real DRIVE_NS    = 2.0;        // packet inputs change this long after a fab_clk edge
  localparam int  UPDATE_LIMIT = 38000;

  // RUN SETTINGS
  string test_name;
  int    seed;
  real   period_ns;
  real   core_half_ns;
  real   fab_offset_ns;
  bit    run_started = 1'b0;
  bit    clocks_on = 1'b0;
  bit    monitors_on = 1'b0;     // outputs are judged from the end of the first reset on
  int    errors = 0;
  bit    verbose;                // +verbose prints every port transfer
  longint watchdog_cycles = 100000;

  // PORTS
  logic        clk;
  logic        fab_clk;
  logic        rst_n;
  logic        fab_rst_n;
  logic [31:0] tx_data;
  logic        tx_valid;
  logic [31:0] fb_data;
  logic        fb_valid;
  logic [31:0] coef_data;
  logic [2:0]  coef_index;
  logic        coef_write;
  logic        coef_commit;
  logic [31:0] pkt_in_data;
  logic        pkt_in_last;
  logic        pkt_in_valid;
  logic        pkt_in_ready;
  logic [31:0] pkt_out_data;
  logic        pkt_out_last;
  logic        pkt_out_valid;
  logic        pkt_out_ready;
  logic        scan_en;
  logic        scan_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  tansy_dpd dut (
    .clk           (clk),
    .fab_clk       (fab_clk),
    .rst_n         (rst_n),
    .fab_rst_n     (fab_rst_n),
    .tx_data       (tx_data),
    .tx_valid      (tx_valid),
    .fb_data       (fb_data),
    .fb_valid      (fb_valid),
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
    .pkt_out_ready (pkt_out_ready),
    .scan_en       (scan_en),
    .scan_mode     (scan_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // REPORTING
  // Each call of fail is compiled in place, so it only hands the message to one reporting process.
  string failures [$];
  event  failed;

  function automatic void fail(string message);
    errors++;
    failures.push_back(message);
    ->failed;
  endfunction

  always @(failed) begin
    while (failures.size() > 0) begin
      $display("BENCH FAIL %s at %0.3f ns (clk cycle %0d): %s", test_name, $realtime, core_cycle, failures[0]);
      $error("%s", failures.pop_front());
    end
  end

  function automatic void note(string message);
    $display("[%0.3f ns] %s: %s", $realtime, test_name, message);
  endfunction

  function automatic logic [31:0] mix(logic [31:0] value);
    logic [31:0] h;
    h = value ^ 32'h9E37_79B9;
    h = h ^ (h >> 16);
    h = h * 32'h7FEB_352D;
    h = h ^ (h >> 15);
    h = h * 32'h846C_A68B;
    h = h ^ (h >> 16);
    return h;
  endfunction

  function automatic string set_text(logic [31:0] set [6]);
    return $sformatf("%h %h %h %h %h %h", set[0], set[1], set[2], set[3], set[4], set[5]);
  endfunction

  // CLOCKS
  longint core_cycle = 0;        // rising edges of clk so far
  longint fab_cycle = 0;         // rising edges of fab_clk so far
  realtime core_edge_time;       // time of the last clk rising edge
  realtime fab_edge_time;        // time of the last fab_clk rising edge

  initial begin
    clk = 1'b0;
    wait (clocks_on);
    forever begin
      #(core_half_ns);
      clk = 1'b1;
      core_cycle = core_cycle + 1;
      core_edge_time = $realtime;
      #(core_half_ns);
      clk = 1'b0;
    end
  end

  initial begin
    fab_clk = 1'b0;
    wait (clocks_on);
    #(fab_offset_ns);
    forever begin
      #(FAB_HALF_NS);
      fab_clk = 1'b1;
      fab_cycle = fab_cycle + 1;
      fab_edge_time = $realtime;
      #(FAB_HALF_NS);
      fab_clk = 1'b0;
    end
  end

  function automatic realtime core_edge_at(longint cycle);
    return core_edge_time + real'(cycle - core_cycle) * 2.0 * core_half_ns;
  endfunction

  function automatic realtime fab_edge_at(longint cycle);
    return fab_edge_time + real'(cycle - fab_cycle) * 2.0 * FAB_HALF_NS;
  endfunction

  task automatic core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic fab_cycles(input int count);
    repeat (count) @(posedge fab_clk);
  endtask

  // RESET TRACKING
  int      core_reset_count;     // falling edges of rst_n
  int      fab_reset_count;      // falling edges of fab_rst_n
  int      rst_low_edges;        // fab_clk edges since rst_n fell, while it is low
  bit      awaiting_ready;       // a reset ended and pkt_in_ready has not risen yet
  int      release_edges;        // fab_clk edges since the last reset ended
  realtime reset_end_time;
  realtime rst_fall_time;
  realtime fab_fall_time;
  bit      cut_allowed;          // a CUT word may close the response in progress
  bit      core_reset_unread;    // the bench expects STATUS.core_reset set

  // Every outstanding command may lose its response at any reset.
  task automatic outstanding_optional();
    foreach (expected[i]) resp_optional[expected[i] % SLOTS] = 1'b1;
  endtask

  always @(rst_n or fab_rst_n) if (verbose && run_started) note($sformatf("rst_n %0b fab_rst_n %0b", rst_n, fab_rst_n));

  always @(negedge rst_n) begin
    if (run_started) begin
      core_reset_count++;
      rst_fall_time = $realtime;
      rst_low_edges = 0;
      cut_allowed = 1'b1;
      core_reset_unread = 1'b1;
      outstanding_optional();
      if (in_count > 0) in_packet_reset = 1'b1;
    end
  end

  always @(negedge fab_rst_n) begin
    if (run_started) begin
      fab_reset_count++;
      fab_fall_time = $realtime;
      outstanding_optional();
      if (resp_position > 0) resp_state[resp_id % SLOTS] = LOST;
      resp_position = 0;
      in_count = 0;
      #0.5;
      if (monitors_on && !fab_rst_n && (pkt_in_ready || pkt_out_valid))
        fail($sformatf("pkt_in_ready %0b pkt_out_valid %0b just after fab_rst_n fell, both must be low at once", pkt_in_ready, pkt_out_valid));
    end
  end

  always @(posedge rst_n or posedge fab_rst_n) begin
    if (run_started && rst_n && fab_rst_n) begin
      awaiting_ready = 1'b1;
      release_edges = 0;
      reset_end_time = $realtime;
    end
  end

  // Called by the step that releases rst_n, before it lets any other process run.
  function automatic void core_reset_released();
    identity_due = 1'b1;
    identity_deadline = core_cycle + 400;
    commits_allowed = commit_count + 1;
  endfunction

  // The core is put in reset only after pkt_in_ready has fallen, so it may go on for three
  // fab_clk cycles and three clk cycles of handshake after rst_n falls, plus the sampling edge.
  function automatic bit core_held();
    return !rst_n && ($realtime - rst_fall_time) > 3.0 * 2.0 * FAB_HALF_NS + 4.0 * 2.0 * core_half_ns;
  endfunction

  // PACKET DRIVER
  localparam int SLOTS   = 4096;
  localparam int WAITING = 0;
  localparam int ANSWERED = 1;
  localparam int CUT     = 2;
  localparam int LOST    = 3;
  localparam int NONE    = 4;

  logic [31:0] packet [32];      // words of the packet being built
  bit      in_lock;
  bit      in_gaps;              // random valid gaps between words
  int      pause_after;          // pause the packet after this many words
  int      pause_cycles;
  realtime driver_time;          // the driver stands at this drive point
  int      next_id;
  int      desc_id;

  int          resp_state    [SLOTS];
  bit          resp_optional [SLOTS];
  int          resp_result   [SLOTS];
  int          resp_length   [SLOTS];
  logic [3:0]  resp_opcode   [SLOTS];
  logic [7:0]  resp_tag      [SLOTS];
  int          resp_allowed  [SLOTS];
  logic [31:0] resp_data     [SLOTS][8];
  longint      resp_deadline [SLOTS];
  int          words_taken   [SLOTS];
  bit          packet_done   [SLOTS];
  longint      packet_cycle  [SLOTS];     // clk cycle count when the last word was taken
  realtime     packet_time   [SLOTS];     // time of the fab_clk edge that took the last word
  int          expected [$];              // ids awaiting a response, in order

  function automatic logic [7:0] tag_of(int id);
    return 8'((id * 73 + seed) & 255);
  endfunction

  function automatic logic [31:0] header(logic [3:0] opcode, logic [7:0] address);
    return {opcode, 4'h0, 8'h00, 8'h00, address};
  endfunction

  task automatic begin_packet();
    while (in_lock) @(posedge fab_clk);
    in_lock = 1'b1;
  endtask

  // Send words 0 to count-1 of packet[]; the tag is inserted here. The words go out from the
  // driver process below, so that its loop exists once in the compiled bench.
  bit request_pending;
  int request_count;
  int request_allowed;
  int request_id;

  task automatic send(input int count, input int allowed, output int id);
    request_count = count;
    request_allowed = allowed;
    request_pending = 1'b1;
    wait (!request_pending);
    id = request_id;
    in_lock = 1'b0;
  endtask

  initial begin
    int  id;
    int  slot;
    int  gap;
    int  resets;
    bit  abandoned;
    wait (run_started);
    forever begin
      wait (request_pending);
      id = next_id;
      next_id++;
      slot = id % SLOTS;
      packet[0][23:16] = tag_of(id);
      resp_state[slot] = WAITING;
      resp_optional[slot] = 1'b0;
      resp_result[slot] = -1;
      resp_length[slot] = 0;
      resp_opcode[slot] = packet[0][31:28];
      resp_tag[slot] = packet[0][23:16];
      resp_allowed[slot] = request_allowed;
      words_taken[slot] = 0;
      packet_done[slot] = 1'b0;
      desc_id = id;
      resets = fab_reset_count;
      abandoned = 1'b0;
      if ($realtime != driver_time) begin
        @(posedge fab_clk);
        #(DRIVE_NS);
      end
      for (int i = 0; i < request_count && !abandoned; i++) begin
        gap = 0;
        if (in_gaps && $urandom_range(0, 3) == 0) gap = $urandom_range(1, 4);
        if (i > 0 && i == pause_after) gap = pause_cycles;
        if (gap > 0) begin
          pkt_in_valid = 1'b0;
          pkt_in_data = mix(32'(fab_cycle));
          repeat (gap) @(posedge fab_clk);
          #(DRIVE_NS);
        end
        pkt_in_data = packet[i];
        pkt_in_last = (i == request_count - 1);
        pkt_in_valid = 1'b1;
        forever begin
          @(posedge fab_clk);
          if (fab_reset_count != resets) break;
          if (pkt_in_ready) break;
        end
        #(DRIVE_NS);
        if (fab_reset_count != resets) abandoned = 1'b1;
      end
      pkt_in_valid = 1'b0;
      pkt_in_last = 1'b0;
      pkt_in_data = mix(32'(fab_cycle) ^ 32'h5555_0000);
      if (abandoned && !packet_done[slot]) resp_state[slot] = NONE;
      driver_time = $realtime;
      pause_after = -1;
      request_id = id;
      request_pending = 1'b0;
    end
  end

  // PACKET INPUT MONITOR
  int      in_count;             // words of the current packet taken
  bit      in_packet_reset;      // rst_n fell after its first word
  int      in_id;
  int      words_total;

  always @(posedge fab_clk) begin
    if (monitors_on) begin
      if (!rst_n) rst_low_edges++;
      if (!fab_rst_n && $realtime > fab_fall_time && (pkt_in_ready || pkt_out_valid))
        fail($sformatf("pkt_in_ready %0b pkt_out_valid %0b while fab_rst_n is low", pkt_in_ready, pkt_out_valid));
      if (!rst_n && rst_low_edges >= 4 && pkt_in_ready)
        fail($sformatf("pkt_in_ready still high %0d fab_clk edges after rst_n fell (limit 3 cycles)", rst_low_edges - 1));
      if (awaiting_ready && rst_n && fab_rst_n) begin
        release_edges++;
        if (pkt_in_ready) begin
          awaiting_ready = 1'b0;
          if (verbose) note($sformatf("pkt_in_ready high %0d fab_clk edges after the end of reset", release_edges));
        end else if (release_edges >= 9) begin
          fail($sformatf("pkt_in_ready not high within 8 fab_clk cycles of the end of reset at %0.3f ns", reset_end_time));
          awaiting_ready = 1'b0;
        end
      end
      if (pkt_in_valid && pkt_in_ready && fab_rst_n) begin
        if (verbose) note($sformatf("pkt_in %h last %0b", pkt_in_data, pkt_in_last));
        if (in_count == 0) begin
          in_id = desc_id;
          in_packet_reset = 1'b0;
        end
        in_count++;
        words_total++;
        words_taken[in_id % SLOTS] = in_count;
        if (pkt_in_last) begin
          packet_done[in_id % SLOTS] = 1'b1;
          packet_cycle[in_id % SLOTS] = core_cycle;
          packet_time[in_id % SLOTS] = $realtime;
          if (in_packet_reset && rst_n) begin
            resp_state[in_id % SLOTS] = NONE;
          end else begin
            if (!rst_n || in_packet_reset) resp_optional[in_id % SLOTS] = 1'b1;
            resp_deadline[in_id % SLOTS] = fab_cycle + 4000;
            expected.push_back(in_id);
          end
          in_count = 0;
        end
      end
    end
  end

  // PACKET OUTPUT MONITOR
  localparam int OUT_ALWAYS = 0;
  localparam int OUT_RANDOM = 1;
  localparam int OUT_HOLD   = 2;

  int          out_mode;
  int          out_hold_after;   // in OUT_RANDOM and OUT_ALWAYS, stop after this many words of a response
  int          resp_position;    // words of the current response taken
  int          resp_id;
  int          responses_total;
  bit          offered;          // a word was offered and not taken at the last edge
  logic [32:0] offered_word;
  int          offered_resets;

  function automatic int response_length(logic [3:0] opcode, int result);
    if (result == RESULT_ACCEPTED && opcode == OP_READ_REG) return 2;
    if (result == RESULT_ACCEPTED && opcode == OP_READ_COEF) return 7;
    return 1;
  endfunction

  task automatic take_header(logic [31:0] word, logic last);
    int slot;
    int found;
    found = -1;
    if (word[31:28] == OP_CUT && word[27:24] == 4'(RESULT_CUT)) begin
      fail($sformatf("CUT word %h outside a response", word));
      return;
    end
    while (expected.size() > 0) begin
      slot = expected[0] % SLOTS;
      if (word[31:28] == resp_opcode[slot] && word[23:16] == resp_tag[slot]) begin
        found = expected.pop_front();
        break;
      end
      if (resp_optional[slot]) begin
        resp_state[slot] = LOST;
        void'(expected.pop_front());
      end else begin
        fail($sformatf("response header %h out of order, expected opcode %h tag %h (packet %0d)", word, resp_opcode[slot], resp_tag[slot], expected[0]));
        return;
      end
    end
    if (found < 0) begin
      fail($sformatf("response header %h with no command outstanding", word));
      return;
    end
    slot = found % SLOTS;
    resp_id = found;
    resp_result[slot] = int'(word[27:24]);
    resp_length[slot] = 1;
    resp_data[slot][0] = word;
    if (word[15:0] != 16'h0)
      fail($sformatf("response header %h to packet %0d has bits 15:0 set", word, found));
    if (((1 << word[27:24]) & resp_allowed[slot]) == 0)
      fail($sformatf("response %h to packet %0d (opcode %h): result %0d not allowed (mask %b)", word, found, resp_opcode[slot], word[27:24], resp_allowed[slot]));
    if (response_length(word[31:28], int'(word[27:24])) == 1) begin
      if (!last) fail($sformatf("response header %h to packet %0d must be the last word", word, found));
      resp_state[slot] = ANSWERED;
      resp_position = 0;
      responses_total++;
    end else begin
      if (last) fail($sformatf("response %h to packet %0d ends after its header", word, found));
      resp_position = 1;
    end
  endtask

  task automatic take_data(logic [31:0] word, logic last);
    int slot;
    int length;
    slot = resp_id % SLOTS;
    length = response_length(resp_opcode[slot], resp_result[slot]);
    if (cut_allowed && last && word[31:28] == OP_CUT && word[27:24] == 4'(RESULT_CUT)) begin
      resp_state[slot] = CUT;
      resp_position = 0;
      responses_total++;
      return;
    end
    resp_data[slot][resp_position] = word;
    resp_position++;
    resp_length[slot] = resp_position;
    if (last != (resp_position == length))
      fail($sformatf("response to packet %0d: last is %0b on word %0d of %0d", resp_id, last, resp_position, length));
    if (last || resp_position >= length) begin
      resp_state[slot] = ANSWERED;
      resp_position = 0;
      responses_total++;
    end
  endtask

  always @(posedge fab_clk) begin
    if (monitors_on) begin
      if (fab_rst_n) begin
        if (offered && offered_resets == fab_reset_count && !(pkt_out_valid && {pkt_out_last, pkt_out_data} == offered_word))
          fail($sformatf("offered response word %h (last %0b) withdrawn or changed before it was taken", offered_word[31:0], offered_word[32]));
        offered = pkt_out_valid && !pkt_out_ready;
        offered_word = {pkt_out_last, pkt_out_data};
        offered_resets = fab_reset_count;
        if (pkt_out_valid && pkt_out_ready) begin
          if (verbose) note($sformatf("pkt_out %h last %0b", pkt_out_data, pkt_out_last));
          if (resp_position == 0) take_header(pkt_out_data, pkt_out_last);
          else take_data(pkt_out_data, pkt_out_last);
        end
        if (expected.size() > 0 && fab_cycle > resp_deadline[expected[0] % SLOTS]) begin
          if (!resp_optional[expected[0] % SLOTS])
            fail($sformatf("no response to packet %0d (opcode %h) within 4,000 fab_clk cycles", expected[0], resp_opcode[expected[0] % SLOTS]));
          resp_state[expected[0] % SLOTS] = LOST;
          void'(expected.pop_front());
        end
        if (cut_allowed && rst_n && !awaiting_ready && resp_position == 0 && !pkt_out_valid && $realtime > reset_end_time)
          cut_allowed = 1'b0;
      end else begin
        offered = 1'b0;
      end
      case (out_mode)
        OUT_ALWAYS: pkt_out_ready <= 1'b1;
        OUT_RANDOM: pkt_out_ready <= ($urandom_range(0, 2) != 0);
        default:    pkt_out_ready <= 1'b0;
      endcase
      if (out_hold_after > 0 && resp_position >= out_hold_after) begin
        pkt_out_ready <= 1'b0;
        out_mode = OUT_HOLD;
        out_hold_after = 0;
      end
    end
  end

  // COEFFICIENT PORT MONITOR
  int          coef_position;
  logic [31:0] coef_words [6];
  logic [31:0] port_set [6];     // the set of the last commit
  int          commit_count;
  int          commits_allowed;
  int          write_cycles;
  longint      first_write_cycle;
  longint      commit_cycle;
  realtime     first_write_time;
  bit          identity_due;
  longint      identity_deadline;

  always @(posedge clk) begin
    if (monitors_on) begin
      if (verbose && (coef_write || coef_commit)) note($sformatf("coef write %0b index %0d data %h commit %0b", coef_write, coef_index, coef_data, coef_commit));
      if (coef_write == 1'b0 && (coef_data != 32'h0 || coef_index != 3'h0))
        fail($sformatf("coef_data %h coef_index %0d with coef_write low", coef_data, coef_index));
      if (core_held()) begin
        if (coef_write || coef_commit)
          fail($sformatf("coef_write %0b coef_commit %0b while rst_n has been low for %0.1f ns", coef_write, coef_commit, $realtime - rst_fall_time));
        coef_position = 0;
      end else if (coef_write) begin
        if (coef_commit) fail("coef_commit high together with coef_write");
        if (coef_position > 5 || coef_index != 3'(coef_position))
          fail($sformatf("coef_index %0d where %0d was due", coef_index, coef_position));
        else
          coef_words[coef_position] = coef_data;
        if (coef_position == 0) begin
          first_write_cycle = core_cycle;
          first_write_time = $realtime;
        end
        coef_position++;
        write_cycles++;
      end else begin
        if (coef_commit) begin
          if (coef_position != 6) begin
            fail($sformatf("coef_commit after %0d writes, six are needed", coef_position));
          end else begin
            port_set = coef_words;
            commit_count++;
            commit_cycle = core_cycle;
            if (commit_count > commits_allowed)
              fail($sformatf("commit of %s that no command asked for", set_text(coef_words)));
            if (identity_due) begin
              if (coef_words != IDENTITY)
                fail($sformatf("first commit after a core reset is %s, not the identity set", set_text(coef_words)));
              identity_due = 1'b0;
            end
          end
        end else if (coef_position != 0 && rst_n) begin
          fail($sformatf("commit sequence stopped after %0d writes", coef_position));
        end
        coef_position = 0;
      end
      if (identity_due && core_cycle > identity_deadline) begin
        fail("identity set not committed within 400 clk cycles of the end of a core reset");
        identity_due = 1'b0;
      end
    end
  end

  // STREAM DRIVER
  localparam int SOURCE_FILE      = 0;
  localparam int SOURCE_SYNTHETIC = 1;

  bit     stream_go;             // set in a clk cycle; both valids rise at that edge
  bit     stream_active;
  int     stream_source;
  int     stream_block;
  int     stream_extra;          // samples after the capture with both valids high
  int     tx_gap_at;             // sample replaced by a cycle with tx_valid low, -1 for none
  int     fb_gap_at;
  int     lead_cycles;           // one valid rises this many cycles before the other
  bit     lead_tx;
  bit     hold_fb_low;
  bit     stream_keep;           // stay valid with other data after the capture until stream_stop
  bit     stream_stop;
  int     stream_position;       // -lead_cycles .. SAMPLES + stream_extra
  longint stream_start_cycle;    // the edge after which sample 0 is on both ports
  int     synthetic_seed;
  logic [31:0] vec [VECTOR_WORDS];

  function automatic logic signed [15:0] synthetic_part(int n, int shift);
    logic [31:0] h;
    h = mix(32'(n) * 32'd2 + 32'(synthetic_seed));
    return 16'($signed(h[shift +: 14]));
  endfunction

  function automatic logic [31:0] synthetic_tx(int n);
    return {synthetic_part(n, 0), synthetic_part(n, 16)};
  endfunction

  // Feedback of the synthetic composite: x[n] + x[n-1]/4, at the top of each 16-bit field.
  function automatic logic [31:0] synthetic_fb(int n);
    logic signed [17:0] re;
    logic signed [17:0] im;
    logic [31:0] low;
    re = 18'(synthetic_part(n, 0)) + 18'(synthetic_part(n - 1, 0) >>> 2);
    im = 18'(synthetic_part(n, 16)) + 18'(synthetic_part(n - 1, 16) >>> 2);
    re = re >>> 4;
    im = im >>> 4;
    low = mix(32'(n) ^ 32'hA5A5_0000);
    return {re[11:0], low[3:0], im[11:0], low[7:4]};
  endfunction

  function automatic logic [31:0] stream_tx(int n);
    if (stream_source == SOURCE_FILE) return vec[1 + BLOCK_WORDS * stream_block + 32 + n];
    return synthetic_tx(n);
  endfunction

  function automatic logic [31:0] stream_fb(int n);
    if (stream_source == SOURCE_FILE) return vec[1 + BLOCK_WORDS * stream_block + 1056 + n];
    return synthetic_fb(n);
  endfunction

  always @(posedge clk) begin
    if (run_started) begin
      if (stream_go) begin
        stream_go = 1'b0;
        stream_active = 1'b1;
        stream_stop = 1'b0;
        stream_position = -lead_cycles;
      end
      if (stream_active && stream_stop && stream_position >= SAMPLES) stream_active = 1'b0;
      if (!stream_active) begin
        tx_valid <= 1'b0;
        fb_valid <= 1'b0;
        tx_data <= mix(32'(core_cycle));
        fb_data <= mix(32'(core_cycle) ^ 32'hFFFF_0000);
      end else if (stream_position < 0) begin
        tx_valid <= lead_tx;
        fb_valid <= !lead_tx && !hold_fb_low;
        tx_data <= mix(32'(core_cycle) ^ 32'h0F0F_0000);
        fb_data <= mix(32'(core_cycle) ^ 32'hF0F0_0000);
      end else if (stream_position < SAMPLES) begin
        if (stream_position == 0) stream_start_cycle = core_cycle;
        tx_valid <= (stream_position != tx_gap_at);
        fb_valid <= (stream_position != fb_gap_at) && !hold_fb_low;
        tx_data <= stream_tx(stream_position);
        fb_data <= stream_fb(stream_position);
      end else if (stream_position < SAMPLES + stream_extra || stream_keep) begin
        tx_valid <= 1'b1;
        fb_valid <= !hold_fb_low;
        tx_data <= mix(32'(core_cycle) ^ 32'h1234_0000);
        fb_data <= mix(32'(core_cycle) ^ 32'h4321_0000);
      end else begin
        stream_active = 1'b0;
        tx_valid <= 1'b0;
        fb_valid <= 1'b0;
      end
      if (stream_active) stream_position++;
    end
  end

  // WATCHDOG
  initial begin
    wait (run_started);
    wait (core_cycle > watchdog_cycles);
    fail($sformatf("watchdog: run %s passed %0d clk cycles", test_name, watchdog_cycles));
    #1;
    $finish;
  end

  `include "tansy_dpd_tb_steps.svh"
  `include "tansy_dpd_tb_runs.svh"

  // MAIN
  initial begin
    string name;
    run_started = 1'b0;
    clocks_on = 1'b0;
    errors = 0;
    core_cycle = 0;
    fab_cycle = 0;
    core_edge_time = 0.0;
    fab_edge_time = 0.0;
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
    tx_data = 32'h0;
    tx_valid = 1'b0;
    fb_data = 32'h0;
    fb_valid = 1'b0;
    pkt_in_data = 32'h0;
    pkt_in_last = 1'b0;
    pkt_in_valid = 1'b0;
    pkt_out_ready = 1'b0;
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = 8'h00;
    initialise_bench();

    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.407;
    verbose = $test$plusargs("verbose");
    void'($urandom(seed));
    core_half_ns = real'($rtoi(period_ns * 500.0 + 0.5)) / 1000.0;
    fab_offset_ns = 1.137 + real'($urandom_range(0, 9000)) / 1000.0;
    synthetic_seed = seed;
    note($sformatf("seed %0d, clk period %0.3f ns, fab_clk offset %0.3f ns", seed, 2.0 * core_half_ns, fab_offset_ns));

    run_started = 1'b1;
    clocks_on = 1'b1;
    case (test_name)
      "lowlevel":       name = "lowlevel";
      "edge":           name = "edge";
      "window":         name = "window_odd";
      "decorrelated":   name = "decorrelated";
      "zero_composite": name = "zero_composite";
      "saturation":     name = "saturation";
      default:          name = "";
    endcase
    if (name != "") begin
      run_file(name);
      if (name == "saturation") run_next_file("division");
    end else if (test_name == "workload") run_workload();
    else if (test_name == "capture") run_capture();
    else if (test_name == "races") run_races();
    else if (test_name == "resets") run_resets();
    else if (test_name == "registers") run_registers();
    else fail($sformatf("unknown test %s", test_name));
    finish_run();
  end

endmodule
