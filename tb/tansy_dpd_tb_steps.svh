  // BENCH STATE
  logic [31:0] committed [6];    // the committed set the bench expects
  logic [31:0] gain_i;           // committed gain the bench expects
  logic [31:0] gain_q;
  logic [31:0] config_value [6];
  logic [31:0] last_error;
  logic [31:0] last_lag;
  int          updates;          // committed updates since the core reset
  bit          gain_valid;
  bit          saturated;        // STATUS.saturated the bench expects
  int          update_count;     // updates in the vector file
  int          max_update_cycles;
  int          stream_delay;     // stream start after the trigger, 0 for at once
  longint      file_write_delay; // stream start to first coef_write in the last committed file update
  longint      status_delay;     // stream start to coef_commit in update 0 of saturated.memh

  task automatic initialise_bench();
    in_lock = 1'b0;
    access_lock = 1'b0;
    access_pending = 1'b0;
    request_pending = 1'b0;
    request_count = 0;
    request_allowed = 0;
    request_id = 0;
    in_gaps = 1'b0;
    pause_after = -1;
    pause_cycles = 0;
    driver_time = -1.0;
    next_id = 0;
    desc_id = 0;
    expected.delete();
    for (int i = 0; i < SLOTS; i++) begin
      resp_state[i] = NONE;
      resp_optional[i] = 1'b0;
      resp_result[i] = -1;
      resp_length[i] = 0;
      resp_opcode[i] = 4'h0;
      resp_tag[i] = 8'h00;
      resp_allowed[i] = 0;
      words_taken[i] = 0;
      packet_done[i] = 1'b0;
      packet_cycle[i] = 0;
      packet_time[i] = 0.0;
      resp_deadline[i] = 0;
      for (int k = 0; k < 8; k++) resp_data[i][k] = 32'h0;
    end
    for (int i = 0; i < 32; i++) packet[i] = 32'h0;
    in_count = 0;
    in_packet_reset = 1'b0;
    in_id = 0;
    words_total = 0;
    out_mode = OUT_ALWAYS;
    out_hold_after = 0;
    resp_position = 0;
    resp_id = 0;
    responses_total = 0;
    offered = 1'b0;
    offered_word = 33'h0;
    offered_resets = 0;
    core_reset_count = 0;
    fab_reset_count = 0;
    rst_low_edges = 0;
    awaiting_ready = 1'b0;
    release_edges = 0;
    reset_end_time = 0.0;
    rst_fall_time = 0.0;
    fab_fall_time = 0.0;
    cut_allowed = 1'b0;
    core_reset_unread = 1'b1;
    coef_position = 0;
    for (int i = 0; i < 6; i++) begin
      coef_words[i] = 32'h0;
      port_set[i] = 32'h0;
      committed[i] = IDENTITY[i];
      config_value[i] = CONFIG_RESET[i];
    end
    commit_count = 0;
    commits_allowed = 0;
    write_cycles = 0;
    first_write_cycle = 0;
    commit_cycle = 0;
    first_write_time = 0.0;
    identity_due = 1'b0;
    identity_deadline = 0;
    stream_go = 1'b0;
    stream_active = 1'b0;
    stream_source = SOURCE_SYNTHETIC;
    stream_block = 0;
    stream_extra = 8;
    tx_gap_at = -1;
    fb_gap_at = -1;
    lead_cycles = 0;
    lead_tx = 1'b0;
    hold_fb_low = 1'b0;
    stream_keep = 1'b0;
    stream_stop = 1'b0;
    stream_position = 0;
    stream_start_cycle = 0;
    for (int i = 0; i < VECTOR_WORDS; i++) vec[i] = 32'hFFFF_FFFF;
    gain_i = 32'h0;
    gain_q = 32'h0;
    last_error = 32'h0;
    last_lag = 32'h0;
    updates = 0;
    gain_valid = 1'b0;
    saturated = 1'b0;
    update_count = 0;
    max_update_cycles = 0;
    stream_delay = 0;
    file_write_delay = 0;
    status_delay = 0;
    watchdog_cycles = 100000;
  endtask

  task automatic finish_run();
    drain(4000);
    #1;
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, errors);
    end
    $finish;
  endtask

  // CHECKS
  function automatic void check_word(string what, logic [31:0] got, logic [31:0] want);
    if (got !== want) fail($sformatf("%s: expected %h, got %h", what, want, got));
  endfunction

  function automatic void check_set(string what, coefficient_set got, coefficient_set want);
    if (got != want) fail($sformatf("%s: expected set %s, got %s", what, set_text(want), set_text(got)));
  endfunction

  function automatic void check_sign_extended(string what, logic [31:0] value, int bits);
    logic [31:0] extended;
    extended = 32'($signed(value << (32 - bits)) >>> (32 - bits));
    if (value !== extended) fail($sformatf("%s: %h is not a %0d-bit value sign-extended to 32 bits", what, value, bits));
  endfunction

  function automatic logic [31:0] block_word(int u, int k);
    return vec[1 + BLOCK_WORDS * u + k];
  endfunction

  task automatic load_vectors(input string name);
    string path;
    // The bench runs from the repository root, and its vectors are in the patched copy.
    path = {"build/eco1/tests/cases/", name, ".memh"};
    for (int i = 0; i < VECTOR_WORDS; i++) vec[i] = 32'hFFFF_FFFF;
    $readmemh(path, vec);
    update_count = int'(vec[0]);
    if (vec[0] == 32'hFFFF_FFFF || update_count < 1 || update_count > MAX_UPDATES) begin
      fail($sformatf("vector file %s is missing or holds no updates (word 0 is %h)", path, vec[0]));
      finish_run();
    end
    if (vec[BLOCK_WORDS * update_count] == 32'hFFFF_FFFF)
      fail($sformatf("vector file %s is shorter than %0d updates", path, update_count));
    note($sformatf("%s: %0d updates", path, update_count));
  endtask

  // PACKETS
  // The output monitor ends every wait: it gives up on a response after its deadline.
  task automatic wait_answered(input int id);
    wait (resp_state[id % SLOTS] != WAITING);
  endtask

  // Wait until every command that must be answered has been.
  task automatic drain(input int max_fab_cycles);
    int count;
    bit open;
    count = 0;
    do begin
      open = 1'b0;
      foreach (expected[i]) if (!resp_optional[expected[i] % SLOTS]) open = 1'b1;
      if (open) @(posedge fab_clk);
      count++;
    end while (open && count < max_fab_cycles);
    if (open) fail($sformatf("%0d commands still without a response", expected.size()));
  endtask

  task automatic post_simple(input logic [3:0] opcode, input logic [7:0] address, input int allowed, output int id);
    begin_packet();
    packet[0] = header(opcode, address);
    send(1, allowed, id);
  endtask

  task automatic post_write(input logic [7:0] address, input logic [31:0] value, input int allowed, output int id);
    begin_packet();
    packet[0] = header(OP_WRITE_REG, address);
    packet[1] = value;
    send(2, allowed, id);
  endtask

  task automatic post_load(input logic [31:0] set [6], input int allowed, output int id);
    begin_packet();
    packet[0] = header(OP_LOAD_COEF, 8'h00);
    for (int k = 0; k < 6; k++) packet[k + 1] = set[k];
    send(7, allowed, id);
  endtask

  function automatic coefficient_set response_set(input int id);
    coefficient_set set;
    for (int k = 0; k < 6; k++) set[k] = resp_data[id % SLOTS][k + 1];
    return set;
  endfunction

  function automatic logic [31:0] status_expected(bit busy);
    return last_error | (busy ? STATUS_BUSY : 32'h0) | (gain_valid ? STATUS_GAIN_VALID : 32'h0)
      | (saturated ? STATUS_SATURATED : 32'h0) | (core_reset_unread ? STATUS_CORE_RESET : 32'h0);
  endfunction

  // ACCESS PROCESS
  // Register and coefficient accesses run in one process, so that their code is compiled once.
  localparam int DO_WRITE     = 0;
  localparam int DO_READ      = 1;
  localparam int DO_READ_COEF = 2;
  localparam int DO_STATE     = 3;
  localparam int DO_CONFIG    = 4;
  localparam int DO_IDLE      = 5;

  bit             access_lock;
  bit             access_pending;
  int             access_kind;
  logic [7:0]     access_address;
  logic [31:0]    access_value;
  bit             access_check;
  coefficient_set access_want;
  string          access_what;
  logic [31:0]    access_got;
  coefficient_set access_got_set;

  task automatic access_begin();
    while (access_lock) @(posedge fab_clk);
    access_lock = 1'b1;
  endtask

  task automatic access_run(input int kind, input logic [7:0] address, input logic [31:0] value, input bit check,
                            input string what, output logic [31:0] got);
    access_kind = kind;
    access_address = address;
    access_value = value;
    access_check = check;
    access_what = what;
    access_pending = 1'b1;
    wait (!access_pending);
    got = access_got;
    access_lock = 1'b0;
  endtask

  task automatic access(input int kind, input logic [7:0] address, input logic [31:0] value, input bit check,
                        input string what, output logic [31:0] got);
    access_begin();
    access_run(kind, address, value, check, what, got);
  endtask

  task automatic do_read(input logic [7:0] address, input bit check, input logic [31:0] want, input string what);
    int id;
    post_simple(OP_READ_REG, address, ACCEPTED, id);
    wait_answered(id);
    access_got = resp_data[id % SLOTS][1];
    if (check && access_got !== want)
      fail($sformatf("%s, register %h: expected %h, got %h", what, address, want, access_got));
  endtask

  task automatic do_read_coef(input bit check, input coefficient_set want, input string what);
    int id;
    post_simple(OP_READ_COEF, 8'h00, ACCEPTED, id);
    wait_answered(id);
    access_got_set = response_set(id);
    if (check) check_set($sformatf("%s, READ_COEF", what), access_got_set, want);
  endtask

  initial begin
    int     id;
    longint limit;
    wait (run_started);
    forever begin
      wait (access_pending);
      case (access_kind)
        DO_WRITE: begin
          post_write(access_address, access_value, ACCEPTED, id);
          wait_answered(id);
          if (access_address == REG_STATUS) saturated = 1'b0;
          for (int k = 0; k < 6; k++)
            if (access_address == CONFIG_ADDRESS[k]) config_value[k] = access_value & CONFIG_MASK[k];
        end
        DO_READ: do_read(access_address, access_check, access_value, access_what);
        DO_READ_COEF: do_read_coef(access_check, access_want, access_what);
        DO_STATE: begin
          do_read_coef(1'b1, committed, access_what);
          do_read(REG_GAIN_I, 1'b1, gain_i, access_what);
          do_read(REG_GAIN_Q, 1'b1, gain_q, access_what);
          do_read(REG_UPDATES, 1'b1, 32'(updates & 16'hFFFF), access_what);
          do_read(REG_LAG, 1'b1, last_lag, access_what);
          do_read(REG_STATUS, 1'b1, status_expected(access_value[0]), {access_what, ", STATUS"});
        end
        DO_CONFIG: begin
          for (int k = 0; k < 6; k++) do_read(CONFIG_ADDRESS[k], 1'b1, config_value[k], access_what);
        end
        default: begin
          limit = core_cycle + longint'(access_value);
          forever begin
            do_read(REG_STATUS, 1'b0, 32'h0, "");
            if (!access_got[4]) break;
            if (core_cycle > limit) begin
              fail($sformatf("STATUS busy still set after %0d clk cycles (STATUS %h)", access_value, access_got));
              break;
            end
            repeat (32) @(posedge fab_clk);
          end
        end
      endcase
      access_pending = 1'b0;
    end
  end

  task automatic write_reg(input logic [7:0] address, input logic [31:0] value);
    logic [31:0] got;
    access(DO_WRITE, address, value, 1'b0, "", got);
  endtask

  task automatic read_reg(input logic [7:0] address, output logic [31:0] value);
    access(DO_READ, address, 32'h0, 1'b0, "", value);
  endtask

  task automatic expect_reg(input string what, input logic [7:0] address, input logic [31:0] want);
    logic [31:0] got;
    access(DO_READ, address, want, 1'b1, what, got);
  endtask

  // The set is copied before any other process can run an access.
  task automatic read_coef(output coefficient_set set);
    logic [31:0] got;
    access(DO_READ_COEF, 8'h00, 32'h0, 1'b0, "", got);
    set = access_got_set;
  endtask

  task automatic expect_coef(input string what, input coefficient_set want);
    logic [31:0] got;
    access_begin();
    access_want = want;
    access_run(DO_READ_COEF, 8'h00, 32'h0, 1'b1, what, got);
  endtask

  // Everything the registers show about the committed state.
  task automatic check_state(input string what, input bit busy = 1'b0);
    logic [31:0] got;
    access(DO_STATE, 8'h00, 32'(busy), 1'b1, what, got);
  endtask

  task automatic check_config(input string what);
    logic [31:0] got;
    access(DO_CONFIG, 8'h00, 32'h0, 1'b1, what, got);
  endtask

  // Poll STATUS until busy is low.
  task automatic wait_idle(input int max_cycles, output logic [31:0] status);
    access(DO_IDLE, 8'h00, 32'(max_cycles), 1'b0, "", status);
  endtask

  task automatic clear_core_reset();
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    core_reset_unread = 1'b0;
  endtask

  task automatic wait_commit(input int count, input int max_cycles, input string what);
    longint limit;
    limit = core_cycle + max_cycles;
    while (commit_count < count && core_cycle <= limit) @(posedge clk);
    if (commit_count < count) fail($sformatf("%s: no commit within %0d clk cycles", what, max_cycles));
  endtask

  task automatic load_coef(input logic [31:0] set [6]);
    int id;
    int count;
    count = commit_count;
    commits_allowed = commit_count + 1;
    post_load(set, ACCEPTED, id);
    wait_answered(id);
    wait_commit(count + 1, 200, "LOAD_COEF at idle");
    check_set("LOAD_COEF commit on the port", port_set, set);
    committed = set;
  endtask

  function automatic void random_set(output logic [31:0] set [6]);
    for (int k = 0; k < 6; k++) set[k] = $urandom;
    if (set[5][31:28] == OP_CUT) set[5][31] = 1'b0;
  endfunction

  // RESETS
  // With exact set, both resets end 16 fab_clk periods after its first edge.
  task automatic power_up(input bit exact);
    real core_release;
    real fab_release;
    longint limit;
    core_release = fab_offset_ns + FAB_HALF_NS + RESET_NS + 0.3;
    fab_release = core_release;
    if (!exact) begin
      core_release = core_release + 11.3 + real'($urandom_range(0, 150000)) / 1000.0;
      fab_release = fab_release + 11.3 + real'($urandom_range(0, 150000)) / 1000.0;
    end
    // A two-state simulator starts every signal at a value, so the resets are given a falling
    // edge here as a power-on reset from an unknown level would be.
    #0.5;
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    core_release = core_release - 0.5;
    fab_release = fab_release - 0.5;
    if (core_release == fab_release) begin
      #(core_release);
      monitors_on = 1'b1;
      rst_n = 1'b1;
      core_reset_released();
      fab_rst_n = 1'b1;
    end else if (core_release < fab_release) begin
      #(core_release);
      monitors_on = 1'b1;
      rst_n = 1'b1;
      core_reset_released();
      #(fab_release - core_release);
      fab_rst_n = 1'b1;
    end else begin
      #(fab_release);
      monitors_on = 1'b1;
      fab_rst_n = 1'b1;
      #(core_release - fab_release);
      rst_n = 1'b1;
      core_reset_released();
    end
    wait_commit(1, 400, "identity set after power-up");
    check_set("identity set after power-up", port_set, IDENTITY);
    limit = core_cycle + 200;
    while (!pkt_in_ready && core_cycle < limit) @(posedge fab_clk);
    reset_state();
  endtask

  task automatic reset_state();
    for (int k = 0; k < 6; k++) begin
      committed[k] = IDENTITY[k];
      config_value[k] = CONFIG_RESET[k];
    end
    gain_i = 32'h0;
    gain_q = 32'h0;
    last_error = 32'h0;
    last_lag = 32'h0;
    updates = 0;
    gain_valid = 1'b0;
    saturated = 1'b0;
    core_reset_unread = 1'b1;
  endtask

  // Assert the resets for exactly RESET_NS; the fabric reset starts offset_ns after the core reset.
  task automatic pulse_resets(input bit core, input bit fabric, input real offset_ns);
    if (core && fabric) begin
      if (offset_ns >= 0.0) begin
        fork
          begin rst_n = 1'b0; #(RESET_NS); rst_n = 1'b1; core_reset_released(); end
          begin #(offset_ns); fab_rst_n = 1'b0; #(RESET_NS); fab_rst_n = 1'b1; end
        join
      end else begin
        fork
          begin fab_rst_n = 1'b0; #(RESET_NS); fab_rst_n = 1'b1; end
          begin #(-offset_ns); rst_n = 1'b0; #(RESET_NS); rst_n = 1'b1; core_reset_released(); end
        join
      end
    end else if (core) begin
      rst_n = 1'b0;
      #(RESET_NS);
      rst_n = 1'b1;
      core_reset_released();
    end else if (fabric) begin
      fab_rst_n = 1'b0;
      #(RESET_NS);
      fab_rst_n = 1'b1;
    end
    if (core) reset_state();
  endtask

  // After a core reset: identity committed, everything at reset values, core_reset set and cleared by a write.
  task automatic check_core_reset(input string what);
    logic [31:0] status;
    wait_commit(commits_allowed, 600, $sformatf("%s: identity set", what));
    check_set($sformatf("%s: commit after the core reset", what), port_set, IDENTITY);
    wait_idle(2000, status);
    check_word($sformatf("%s: STATUS after the core reset", what), status, STATUS_CORE_RESET);
    check_state(what);
    check_config(what);
    expect_reg(what, REG_REFUSED, 32'h0);
    clear_core_reset();
    expect_reg($sformatf("%s: STATUS after a write to STATUS", what), REG_STATUS, 32'h0);
  endtask

  // STREAMS
  task automatic stream_defaults();
    stream_extra = 8;
    tx_gap_at = -1;
    fb_gap_at = -1;
    lead_cycles = 0;
    lead_tx = 1'b0;
    hold_fb_low = 1'b0;
    stream_keep = 1'b0;
  endtask

  // Both valids rise at the next clk edge, or at edge number cycle.
  task automatic start_stream(input int source, input int block, input longint cycle);
    stream_source = source;
    stream_block = block;
    @(posedge clk);
    while (core_cycle < cycle) @(posedge clk);
    stream_go = 1'b1;
  endtask

  task automatic stop_stream();
    stream_stop = 1'b1;
    @(posedge clk);
    while (stream_active) @(posedge clk);
    stream_keep = 1'b0;
  endtask

  // UPDATES
  task automatic post_trigger(input int allowed, output int id);
    post_simple(OP_TRIGGER, 8'h00, allowed, id);
  endtask

  task automatic write_file_config(input int u);
    for (int k = 0; k < 6; k++) write_reg(CONFIG_ADDRESS[k], block_word(u, k));
  endtask

  task automatic expect_file_result(input int u);
    for (int k = 0; k < 6; k++) committed[k] = block_word(u, 10 + k);
    gain_i = block_word(u, 8);
    gain_q = block_word(u, 9);
    saturated = block_word(u, 25)[0];
    updates++;
    gain_valid = 1'b1;
  endtask

  // One update of the vector file: configuration, trigger, streams, result.
  task automatic file_update(input int u);
    logic [31:0] status;
    logic [31:0] want [6];
    logic [31:0] loaded [6];
    int          id;
    int          error;
    int          writes;
    int          count;
    longint      cycles;
    string       what;
    error = int'(block_word(u, 6));
    what = $sformatf("update %0d (expected error %0d)", u, error);
    for (int k = 0; k < 6; k++) want[k] = block_word(u, 10 + k);
    if (block_word(u, 17) == 32'd1) begin
      pulse_resets(1'b1, 1'b0, 0.0);
      check_core_reset($sformatf("core reset before update %0d", u));
    end
    if (block_word(u, 18) == 32'd1) begin
      for (int k = 0; k < 6; k++) loaded[k] = block_word(u, 19 + k);
      load_coef(loaded);
      expect_reg($sformatf("STATUS after the load before update %0d", u), REG_STATUS, status_expected(1'b0));
    end
    write_file_config(u);
    writes = write_cycles;
    count = commit_count;
    if (error == ERROR_OK) commits_allowed = commit_count + 1;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    start_stream(SOURCE_FILE, u, stream_delay > 0 ? packet_cycle[id % SLOTS] + longint'(stream_delay) : 0);
    if (error == ERROR_OK) begin
      wait_commit(count + 1, UPDATE_LIMIT + 4000 + stream_delay, what);
      cycles = commit_cycle - packet_cycle[id % SLOTS];
      note($sformatf("%s committed, %0d clk cycles from trigger to commit", what, cycles));
      if (cycles > max_update_cycles) max_update_cycles = int'(cycles);
      file_write_delay = first_write_cycle - stream_start_cycle;
      check_set($sformatf("%s: commit on the port", what), port_set, want);
      expect_file_result(u);
    end
    wait_idle(UPDATE_LIMIT + 4000, status);
    last_error = 32'(error);
    last_lag = block_word(u, 7);
    saturated = block_word(u, 25)[0];
    if (error != ERROR_OK) begin
      if (write_cycles != writes) fail($sformatf("%s: %0d coef_write cycles in a failed update", what, write_cycles - writes));
      if (commit_count != count) fail($sformatf("%s: commit in a failed update", what));
      note($sformatf("%s ended with error %0d", what, status[3:0]));
    end
    check_state(what);
    stop_stream();
  endtask
