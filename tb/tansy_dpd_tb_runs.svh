  // WORKLOAD
  // Back-to-back updates: the next trigger goes out as soon as the commit is seen, and the
  // readback of one update runs during the next.
  task automatic run_workload();
    logic [31:0] want [6];
    logic [31:0] status;
    int     id;
    int     count;
    int     error;
    longint cycles;
    string  what;
    load_vectors("workload");
    watchdog_cycles = 20000 + longint'(update_count) * 42000;
    power_up(1'b0);
    clear_core_reset();
    write_file_config(0);
    for (int u = 0; u < update_count; u++) begin
      error = int'(block_word(u, 6));
      what = $sformatf("workload update %0d", u);
      for (int k = 0; k < 6; k++) want[k] = block_word(u, 10 + k);
      count = commit_count;
      if (error == ERROR_OK) commits_allowed = commit_count + 1;
      if (stream_active) stop_stream();
      post_trigger(ACCEPTED, id);
      wait_answered(id);
      stream_keep = 1'b1;
      start_stream(SOURCE_FILE, u, 0);
      if (u + 1 < update_count) write_file_config(u + 1);
      if (u > 0) check_state($sformatf("workload update %0d, read during the next", u - 1), 1'b1);
      if (error == ERROR_OK) begin
        wait_commit(count + 1, UPDATE_LIMIT + 4000, what);
        cycles = commit_cycle - packet_cycle[id % SLOTS];
        note($sformatf("%s committed, %0d clk cycles from trigger to commit", what, cycles));
        if (cycles > max_update_cycles) max_update_cycles = int'(cycles);
        check_set($sformatf("%s: commit on the port", what), port_set, want);
        expect_file_result(u);
      end else begin
        wait_idle(UPDATE_LIMIT + 4000, status);
      end
      last_error = 32'(error);
      last_lag = block_word(u, 7);
    end
    stop_stream();
    wait_idle(2000, status);
    check_state("after the last workload update");
    $display("FIGURE update_cycles %0d", max_update_cycles);
    if (max_update_cycles > UPDATE_LIMIT)
      fail($sformatf("update took %0d clk cycles from trigger to commit, the limit is %0d", max_update_cycles, UPDATE_LIMIT));
  endtask

  // ABORTS IN AN UPDATE
  // File update u is aborted in its lag search, gain pass, accumulation and solve, and then runs to
  // its commit. Each trigger follows the abort before it at once, and the state that the abort left
  // is read during the next update, which starts from that state with the same data.
  //
  // The phases are placed by the cycle budget of the specification, as fractions of the delay from
  // stream start to first coef_write of the update before, which hold for two lanes and for three:
  // the lag search ends near 0.51 of it and the gain pass near 0.56. The solve makes at least 260
  // products on its one multiplier, so an abort 200 cycles before the first coef_write lands in it.
  task automatic file_aborts(input int u);
    logic [31:0] status;
    logic [31:0] want [6];
    longint offset [4];
    string  phase [4];
    int     id;
    int     abort_id;
    int     writes;
    int     count;
    longint start;
    longint taken;
    string  what;
    if (file_write_delay == 0) begin
      fail("no committed update before the aborts to place them by");
      return;
    end
    offset = '{longint'(0.25 * real'(file_write_delay)), longint'(0.535 * real'(file_write_delay)),
               longint'(0.76 * real'(file_write_delay)), file_write_delay - 200};
    phase = '{"lag search", "gain pass", "accumulation", "solve"};
    for (int k = 0; k < 6; k++) want[k] = block_word(u, 10 + k);
    write_file_config(u);
    writes = write_cycles;
    count = commit_count;
    commits_allowed = commit_count;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    for (int point = 0; point < 4; point++) begin
      what = $sformatf("update %0d aborted in its %s", u, phase[point]);
      start_stream(SOURCE_FILE, u, 0);
      if (point > 0) check_state($sformatf("update %0d aborted in its %s, read during the next", u, phase[point - 1]), 1'b1);
      while (!(stream_active && stream_position > 0)) @(posedge clk);
      start = stream_start_cycle;
      while (core_cycle < start + offset[point]) @(posedge clk);
      if (point == 3) commits_allowed = commit_count + 1;
      post_simple(OP_ABORT, 8'h00, ACCEPTED, abort_id);
      post_trigger(ACCEPTED, id);
      taken = packet_cycle[abort_id % SLOTS] - start;
      note($sformatf("%s: abort taken %0d clk cycles after the stream start, first coef_write due after %0d", what, taken, file_write_delay));
      if (taken > file_write_delay - 100) fail($sformatf("%s: abort taken too late for its phase", what));
      wait_answered(abort_id);
      wait_answered(id);
      if (write_cycles != writes) fail($sformatf("%s: %0d coef_write cycles in an aborted update", what, write_cycles - writes));
      if (commit_count != count) fail($sformatf("%s: commit in an aborted update", what));
      last_error = ERROR_ABORTED;
      if (point > 0) last_lag = block_word(u, 7);     // the update passed its refine
      stop_stream();
    end

    // the trigger behind the last abort commits
    what = $sformatf("update %0d after four aborts", u);
    start_stream(SOURCE_FILE, u, 0);
    check_state($sformatf("update %0d aborted in its solve, read during the next", u), 1'b1);
    wait_commit(count + 1, UPDATE_LIMIT + 4000, what);
    file_write_delay = first_write_cycle - stream_start_cycle;
    note($sformatf("%s committed, first coef_write %0d clk cycles after the stream start", what, file_write_delay));
    check_set($sformatf("%s: commit on the port", what), port_set, want);
    expect_file_result(u);
    wait_idle(UPDATE_LIMIT + 4000, status);
    last_error = ERROR_OK;
    last_lag = block_word(u, 7);
    if (commit_count != count + 1 || write_cycles != writes + 6)
      fail($sformatf("%s: %0d commits and %0d coef_write cycles, one commit of six writes was due", what, commit_count - count, write_cycles - writes));
    check_state(what);
    stop_stream();
  endtask

  // FILE RUNS
  task automatic run_file(input string name);
    load_vectors(name);
    watchdog_cycles = 20000 + longint'(update_count) * 45000;
    power_up(1'b0);
    clear_core_reset();
    stream_defaults();
    case (name)
      "lowlevel": begin
        in_gaps = 1'b1;
        out_mode = OUT_RANDOM;
        lead_tx = 1'b1;
        lead_cycles = 3;
      end
      "edge": begin
        lead_tx = 1'b0;
        lead_cycles = 5;
        watchdog_cycles += 4 * 40000;
      end
      "window_odd": begin
        out_mode = OUT_RANDOM;
        stream_extra = 0;
      end
      "decorrelated": in_gaps = 1'b1;
      "saturation": begin
        in_gaps = 1'b1;
        out_mode = OUT_RANDOM;
        lead_tx = 1'b1;
        lead_cycles = 1;
      end
      default: ;
    endcase
    file_updates(name);
  endtask

  // A file whose first update asks for a core reset can follow another file in the same run.
  task automatic run_next_file(input string name);
    load_vectors(name);
    watchdog_cycles = core_cycle + 20000 + longint'(update_count) * 45000;
    if (block_word(0, 17) != 32'd1) fail($sformatf("%s follows another file, but its first update has no core reset", name));
    file_updates(name);
  endtask

  task automatic file_updates(input string name);
    for (int u = 0; u < update_count; u++) begin
      // update 5 of edge is the first to hold a negative committed lag
      if (name == "edge" && u == 5) file_aborts(u);
      else file_update(u);
      if (name == "saturated" && u == 0) status_delay = commit_cycle - stream_start_cycle;
    end
  endtask

  // CAPTURE
  task automatic capture_failure(input string what, input int tx_gap, input int fb_gap, input bit timeout);
    logic [31:0] status;
    int     id;
    int     writes;
    int     count;
    longint trigger_cycle;
    writes = write_cycles;
    count = commit_count;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    trigger_cycle = packet_cycle[id % SLOTS];
    stream_defaults();
    tx_gap_at = tx_gap;
    fb_gap_at = fb_gap;
    hold_fb_low = timeout;
    start_stream(SOURCE_SYNTHETIC, 0, 0);
    if (timeout) begin
      while (core_cycle < trigger_cycle + 3900) @(posedge clk);
      read_reg(REG_STATUS, status);
      check_word($sformatf("%s: STATUS 3,900 cycles after the trigger", what), status, status_expected(1'b1));
      while (core_cycle < trigger_cycle + 4400) @(posedge clk);
      read_reg(REG_STATUS, status);
      last_error = ERROR_CAPTURE_TIMEOUT;
      check_word($sformatf("%s: STATUS 4,400 cycles after the trigger", what), status, status_expected(1'b0));
    end else begin
      wait_idle(3000, status);
      last_error = ERROR_CAPTURE_GAP;
    end
    if (write_cycles != writes) fail($sformatf("%s: coef_write in a failed update", what));
    if (commit_count != count) fail($sformatf("%s: commit in a failed update", what));
    check_state(what);
    stop_stream();
    stream_defaults();
  endtask

  task automatic run_capture();
    logic [31:0] set [6];
    load_vectors("lowlevel");
    watchdog_cycles = 90000;
    power_up(1'b0);
    clear_core_reset();
    in_gaps = 1'b1;
    out_mode = OUT_RANDOM;
    random_set(set);
    load_coef(set);
    check_state("after LOAD_COEF at idle");
    write_reg(REG_WINDOW, 32'd1);
    capture_failure("tx_valid low at sample 600", 600, -1, 1'b0);
    capture_failure("fb_valid low at sample 1023", -1, 1023, 1'b0);
    capture_failure("fb_valid low at sample 1", -1, 1, 1'b0);
    capture_failure("fb_valid held low", -1, -1, 1'b1);

    // a capture that starts 4,050 cycles after the trigger, streams ending with sample 1023
    pulse_resets(1'b1, 1'b0, 0.0);
    check_core_reset("core reset before the last capture");
    stream_defaults();
    stream_extra = 0;
    stream_delay = 4050;
    file_update(0);
    stream_delay = 0;
  endtask

  // RACES
  longint race_delay;            // stream start to first coef_write
  logic [31:0] race_set [6];
  logic [31:0] race_gain_i;
  logic [31:0] race_gain_q;
  logic [31:0] race_lag;
  real    race_offset [64];
  bit     race_committed [64];
  int     race_points;
  int     reads_old;
  int     reads_new;

  task automatic race_config();
    write_reg(REG_WINDOW, 32'd1);
  endtask

  // Core reset between points, so that every point starts from the same state.
  task automatic race_reset();
    pulse_resets(1'b1, 1'b0, 0.0);
    wait_commit(commits_allowed, 600, "identity set after a core reset");
    clear_core_reset();
    race_config();
  endtask

  task automatic race_result();
    for (int k = 0; k < 6; k++) committed[k] = race_set[k];
    gain_i = race_gain_i;
    gain_q = race_gain_q;
    last_lag = race_lag;
    last_error = ERROR_OK;
    updates++;
    gain_valid = 1'b1;
  endtask

  // Place the stream start so that the abort is taken offset clk cycles before the first coef_write.
  // The READ_COEF follows the abort by read_delay fab_clk cycles. An abort behind a READ_COEF would
  // wait for its response, so the abort always goes first.
  task automatic race_point(input real offset, input int read_delay, output bit committed_now, output real actual);
    logic [31:0] status;
    logic [31:0] set [6];
    int      id;
    int      abort_id;
    int      read_id;
    int      count;
    int      writes;
    longint  candidate;
    longint  best_start;
    longint  abort_edge;
    real     best_error;
    real     period;
    realtime target;
    realtime first_write;
    bit      is_old;
    bit      is_new;
    period = 2.0 * core_half_ns;
    count = commit_count;
    writes = write_cycles;
    commits_allowed = commit_count + 1;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    @(posedge clk);
    best_error = 1.0e9;
    best_start = 0;
    abort_edge = 0;
    for (longint s = core_cycle + 8; s < core_cycle + 120; s++) begin
      target = core_edge_at(s + race_delay) - offset * period;
      candidate = fab_cycle + longint'($floor((target - fab_edge_time) / (2.0 * FAB_HALF_NS) + 0.5));
      if (real'(fab_edge_at(candidate) - target) < 0.0) candidate++;
      if (real'(fab_edge_at(candidate) - target) < best_error) begin
        best_error = fab_edge_at(candidate) - target;
        best_start = s;
        abort_edge = candidate;
      end
    end
    start_stream(SOURCE_SYNTHETIC, 0, best_start);
    while (fab_cycle < abort_edge - 2) @(posedge fab_clk);
    post_simple(OP_ABORT, 8'h00, ACCEPTED, abort_id);
    if (read_delay > 1) begin
      #1;
      repeat (read_delay - 2) @(posedge fab_clk);
    end
    post_simple(OP_READ_COEF, 8'h00, ACCEPTED, read_id);
    wait_answered(abort_id);
    wait_answered(read_id);
    wait_idle(UPDATE_LIMIT, status);
    committed_now = (commit_count == count + 1);
    first_write = core_edge_at(stream_start_cycle + race_delay);
    if (committed_now) first_write = first_write_time;
    actual = (first_write - packet_time[abort_id % SLOTS]) / period;
    note($sformatf("abort taken %0.2f clk cycles before the first coef_write: %s", actual, committed_now ? "committed" : "aborted"));
    if (committed_now) begin
      if (first_write_cycle - stream_start_cycle != race_delay)
        fail($sformatf("first coef_write %0d cycles after the stream start, %0d in the reference update", first_write_cycle - stream_start_cycle, race_delay));
      check_set("update that an abort in its commit sequence did not stop", port_set, race_set);
      if (write_cycles != writes + 6) fail($sformatf("%0d coef_write cycles in one update", write_cycles - writes));
      race_result();
    end else begin
      if (write_cycles != writes) fail($sformatf("aborted update wrote %0d coefficients", write_cycles - writes));
      last_error = ERROR_ABORTED;
      last_lag = race_lag;       // the update passed its refine long before the abort
    end
    check_word("STATUS after the abort", status, status_expected(1'b0));
    expect_reg("LAG after an abort near the commit sequence", REG_LAG, last_lag);
    if (actual < 0.0 && !committed_now) fail($sformatf("abort taken %0.2f cycles after the first coef_write stopped the update", -actual));
    if (actual > 40.0 && committed_now) fail($sformatf("abort taken %0.2f cycles before the first coef_write did not stop the update", actual));
    for (int k = 0; k < 6; k++) set[k] = resp_data[read_id % SLOTS][k + 1];
    is_old = (set == IDENTITY);
    is_new = (set == race_set);
    if (!is_old && !is_new) fail($sformatf("READ_COEF around a commit returned %s, neither the old nor the new set", set_text(set)));
    if (is_new && !committed_now) fail("READ_COEF returned a set that was never committed");
    if (committed_now && is_old && !is_new) reads_old++;
    if (committed_now && is_new && !is_old) reads_new++;
    commits_allowed = commit_count;
  endtask

  task automatic run_races();
    logic [31:0] status;
    logic [31:0] set [6];
    int     id;
    int     trigger_id;
    int     load_id;
    int     count;
    int     writes;
    int     ok_run;
    int     points;
    bit     seen_abort;
    bit     committed_now;
    real    offset;
    real    actual;
    watchdog_cycles = 700000;
    power_up(1'b0);
    stream_defaults();

    // reference update, from the same core reset as every later point
    race_reset();
    count = commit_count;
    commits_allowed = commit_count + 1;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    start_stream(SOURCE_SYNTHETIC, 0, 0);
    wait_commit(count + 1, UPDATE_LIMIT, "reference update");
    race_delay = first_write_cycle - stream_start_cycle;
    race_set = port_set;
    wait_idle(2000, status);
    check_word("STATUS after the reference update", status, STATUS_GAIN_VALID);
    read_reg(REG_GAIN_I, race_gain_i);
    read_reg(REG_GAIN_Q, race_gain_q);
    read_reg(REG_LAG, race_lag);
    check_sign_extended("reference update, GAIN_I", race_gain_i, 24);
    check_sign_extended("reference update, GAIN_Q", race_gain_q, 24);
    check_sign_extended("reference update, LAG", race_lag, 11);
    note($sformatf("reference update: first coef_write %0d cycles after the stream start, set %s, gain %h %h, lag %h",
                   race_delay, set_text(race_set), race_gain_i, race_gain_q, race_lag));
    if (race_set == IDENTITY) fail("reference update committed the identity set, the races cannot tell old from new");
    race_result();
    check_state("reference update");

    // refused trigger and load, configuration written during an update
    race_reset();
    count = commit_count;
    writes = write_cycles;
    commits_allowed = commit_count + 1;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    start_stream(SOURCE_SYNTHETIC, 0, 0);
    core_cycles(1500);
    post_trigger(REFUSED, trigger_id);
    random_set(set);
    post_load(set, REFUSED, load_id);
    wait_answered(trigger_id);
    wait_answered(load_id);
    expect_reg("refused trigger and load", REG_REFUSED, 32'd2);
    write_reg(REG_WINDOW, 32'd0);
    write_reg(REG_DAMPING, 32'h0000_F000);
    write_reg(REG_STEP_SHIFT, 32'd9);
    write_reg(REG_COMPOSITE_FLOOR, 32'hFFFF_FFFF);
    write_reg(REG_CORRELATION_FLOOR, 32'h1_FFFF);
    check_config("configuration written during an update");
    wait_commit(count + 1, UPDATE_LIMIT, "update with a refused trigger and load");
    check_set("update with a refused trigger and load and new configuration", port_set, race_set);
    if (first_write_cycle - stream_start_cycle != race_delay)
      fail($sformatf("first coef_write %0d cycles after the stream start, %0d in the reference update", first_write_cycle - stream_start_cycle, race_delay));
    if (write_cycles != writes + 6) fail("refused load wrote to the coefficient port");
    race_result();
    wait_idle(2000, status);
    check_state("update with a refused trigger and load");
    expect_reg("refused trigger and load", REG_REFUSED, 32'd2);

    // the window of 0 written during the update applies to the next trigger
    count = commit_count;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    wait_idle(2000, status);
    last_error = ERROR_BAD_WINDOW;
    check_word("trigger after WINDOW 0 was written during an update", status, status_expected(1'b0));
    if (commit_count != count) fail("commit after a trigger with WINDOW 0");

    // load at idle, abort during its sequence and at idle
    for (int k = 0; k < 6; k++) write_reg(CONFIG_ADDRESS[k], CONFIG_RESET[k]);
    race_config();
    random_set(set);
    count = commit_count;
    commits_allowed = commit_count + 1;
    post_load(set, ACCEPTED, load_id);
    post_simple(OP_ABORT, 8'h00, ACCEPTED, id);
    wait_answered(load_id);
    wait_answered(id);
    wait_commit(count + 1, 400, "LOAD_COEF at idle with an abort behind it");
    check_set("LOAD_COEF at idle", port_set, set);
    committed = set;
    post_simple(OP_ABORT, 8'h00, ACCEPTED, id);
    wait_answered(id);
    wait_idle(400, status);
    check_state("load at idle, aborts during its sequence and at idle");

    // abort sweep across the commit sequence
    reads_old = 0;
    reads_new = 0;
    race_points = 0;
    seen_abort = 1'b0;
    ok_run = 0;
    offset = 11.0;
    for (points = 0; points < 24; points++) begin
      race_reset();
      race_point(offset, 1 + points % 2, committed_now, actual);
      race_offset[race_points] = actual;
      race_committed[race_points] = committed_now;
      race_points++;
      if (!committed_now) begin
        seen_abort = 1'b1;
        ok_run = 0;
        offset = offset - 1.0;
      end else if (!seen_abort) begin
        offset = offset + 4.0;
      end else begin
        ok_run++;
        if (ok_run >= 8) break;
        offset = offset - 1.0;
      end
    end
    if (!seen_abort || ok_run < 8)
      fail($sformatf("abort sweep did not cover the commit sequence (aborted seen %0b, commits after it %0d)", seen_abort, ok_run));
    for (int i = 0; i < race_points; i++)
      for (int j = 0; j < race_points; j++)
        if (!race_committed[i] && race_committed[j] && race_offset[i] < race_offset[j] - 1.5)
          fail($sformatf("abort %0.2f cycles before the first write stopped the update, one %0.2f cycles before did not", race_offset[i], race_offset[j]));
    note($sformatf("abort sweep: %0d points, READ_COEF in committing points returned the old set %0d times and the new set %0d times",
                   race_points, reads_old, reads_new));
    if (reads_old == 0 || reads_new == 0) note("READ_COEF did not land on both sides of a commit");
  endtask

  // RESETS
  // Random commands, checked against the bench's copy of the registers.
  task automatic random_traffic(input int count);
    logic [31:0] set [6];
    logic [31:0] value;
    int k;
    int id;
    for (int i = 0; i < count; i++) begin
      in_gaps = ($urandom_range(0, 1) == 1);
      out_mode = ($urandom_range(0, 1) == 1) ? OUT_RANDOM : OUT_ALWAYS;
      case ($urandom_range(0, 5))
        0: begin
          k = $urandom_range(0, 5);
          expect_reg("random traffic", CONFIG_ADDRESS[k], config_value[k]);
        end
        1: begin
          k = $urandom_range(1, 5);
          write_reg(CONFIG_ADDRESS[k], $urandom);
        end
        2: expect_coef("random traffic", committed);
        3: begin
          random_set(set);
          load_coef(set);
        end
        4: begin
          post_simple(4'(8 + $urandom_range(0, 6)), 8'h00, BAD_PACKET, id);
          wait_answered(id);
        end
        default: begin
          read_reg(REG_STATUS, value);
          check_word("random traffic, STATUS", value, status_expected(1'b0));
        end
      endcase
    end
    in_gaps = 1'b0;
  endtask

  // A packet cut by a reset while its words pause after the third.
  task automatic cut_load(input bit core, input string what);
    logic [31:0] set [6];
    int id;
    int count;
    int fresh;
    int slot;
    random_set(set);
    count = commit_count;
    slot = next_id % SLOTS;
    fork
      begin
        pause_after = 3;
        pause_cycles = 8;
        post_load(set, ACCEPTED, id);
      end
      begin
        wait (words_taken[slot] == 3);
        #(3.3);
        pulse_resets(core, !core, 0.0);
      end
      begin
        wait (words_taken[slot] == 3);
        #(3.3 + 120.0);
        post_simple(OP_READ_COEF, 8'h00, ACCEPTED, fresh);
      end
    join
    wait_answered(fresh);
    if (resp_state[id % SLOTS] != NONE) fail($sformatf("%s: the cut LOAD_COEF was answered", what));
    if (core) begin
      check_set($sformatf("%s: READ_COEF after the reset", what), response_set(fresh), IDENTITY);
      check_core_reset(what);
    end else begin
      check_set($sformatf("%s: READ_COEF after the reset", what), response_set(fresh), committed);
      fab_cycles(40);
      if (commit_count != count) fail($sformatf("%s: the cut LOAD_COEF was committed", what));
      check_state(what);
      check_config(what);
    end
  endtask

  // A READ_COEF response stopped after two words, then a reset.
  task automatic cut_response(input bit core, input string what);
    int id;
    int fresh;
    int slot;
    slot = next_id % SLOTS;
    out_mode = OUT_ALWAYS;
    out_hold_after = 2;
    post_simple(OP_READ_COEF, 8'h00, ACCEPTED, id);
    while (!(out_mode == OUT_HOLD && pkt_out_valid)) @(posedge fab_clk);
    fab_cycles(3);
    fork
      begin
        #(1.7);
        pulse_resets(core, !core, 0.0);
      end
      begin
        #(1.7 + 100.0);
        post_simple(OP_READ_REG, REG_STATUS, ACCEPTED, fresh);
      end
      begin
        #(1.7 + 200.0);
        out_mode = OUT_RANDOM;
      end
    join
    wait_answered(fresh);
    out_mode = OUT_ALWAYS;
    if (core) begin
      if (resp_state[slot] != CUT) fail($sformatf("%s: response state %0d, a CUT word was due", what, resp_state[slot]));
      if (resp_length[slot] != 3) fail($sformatf("%s: %0d words before the CUT word, the offered third word was due", what, resp_length[slot]));
      check_word($sformatf("%s: STATUS in the first packet after the reset", what), resp_data[fresh % SLOTS][1] & ~STATUS_BUSY, STATUS_CORE_RESET);
      check_core_reset(what);
    end else begin
      if (resp_state[slot] == ANSWERED || resp_state[slot] == CUT) fail($sformatf("%s: the response went on after fab_rst_n", what));
      check_word($sformatf("%s: STATUS in the first packet after the reset", what), resp_data[fresh % SLOTS][1], status_expected(1'b0));
      check_state(what);
      check_config(what);
    end
  endtask

  task automatic core_reset_in_update();
    logic [31:0] status;
    int id;
    int count;
    race_config();
    count = commit_count;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    stream_keep = 1'b1;
    start_stream(SOURCE_SYNTHETIC, 0, 0);
    core_cycles(2000);
    pulse_resets(1'b1, 1'b0, 0.0);
    check_core_reset("rst_n during an update");
    core_cycles(3000);
    stop_stream();
    stream_defaults();
    read_reg(REG_STATUS, status);
    check_word("rst_n during an update, 3,000 cycles later", status, status_expected(1'b0));
    if (commit_count != count + 1) fail("rst_n during an update: commits other than the identity set");
  endtask

  // Update 0 of the loaded file with a fabric reset in its lag search, and a response cut by it.
  task automatic fabric_reset_in_update();
    logic [31:0] status;
    logic [31:0] want [6];
    int id;
    int read_id;
    int fresh;
    int count;
    for (int k = 0; k < 6; k++) want[k] = block_word(0, 10 + k);
    write_file_config(0);
    count = commit_count;
    commits_allowed = commit_count + 1;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    start_stream(SOURCE_FILE, 0, 0);
    core_cycles(4000);
    out_hold_after = 2;
    post_simple(OP_READ_COEF, 8'h00, ACCEPTED, read_id);
    while (!(out_mode == OUT_HOLD && pkt_out_valid)) @(posedge fab_clk);
    fork
      begin
        #(4.1);
        pulse_resets(1'b0, 1'b1, 0.0);
      end
      begin
        #(4.1 + 60.0);
        post_simple(OP_READ_REG, REG_STATUS, ACCEPTED, fresh);
      end
      begin
        #(4.1 + 150.0);
        out_mode = OUT_RANDOM;
      end
    join
    wait_answered(fresh);
    if (resp_state[read_id % SLOTS] == ANSWERED || resp_state[read_id % SLOTS] == CUT)
      fail("fab_rst_n during an update: the READ_COEF response went on after the reset");
    check_word("fab_rst_n during an update: STATUS in the first packet after it", resp_data[fresh % SLOTS][1], status_expected(1'b1));
    check_config("fab_rst_n during an update");
    wait_commit(count + 1, UPDATE_LIMIT + 4000, "update with fab_rst_n in its lag search");
    check_set("update with fab_rst_n in its lag search", port_set, want);
    expect_file_result(0);
    last_error = ERROR_OK;
    last_lag = block_word(0, 7);
    wait_idle(2000, status);
    check_state("update with fab_rst_n in its lag search");
    out_mode = OUT_ALWAYS;
  endtask

  // In scan_mode the reset synchronizers are bypassed, so each reset pin must still reset its
  // domain. scan_mode returns to 0 in the middle of a full reset.
  task automatic scan_mode_resets();
    scan_en = 1'b0;
    scan_mode = 1'b1;
    random_traffic(2);
    cut_response(1'b0, "fab_rst_n in scan_mode during a READ_COEF response");
    random_traffic(2);
    cut_response(1'b1, "rst_n in scan_mode during a READ_COEF response");
    random_traffic(2);
    #(4.7);                                           // off the fab_clk edge
    fork
      pulse_resets(1'b1, 1'b1, 0.0);
      begin
        #(RESET_NS / 2.0);
        scan_mode = 1'b0;
      end
    join
    check_core_reset("both resets, scan_mode back to 0 during them");
  endtask

  // Both resets, overlapping by offset_ns, with a packet waiting for the first ready cycle.
  task automatic both_resets(input real offset_ns, input string what);
    int fresh;
    fork
      pulse_resets(1'b1, 1'b1, offset_ns);
      begin
        #((offset_ns > 0.0 ? offset_ns : -offset_ns) + 100.0);
        post_simple(OP_READ_REG, REG_STATUS, ACCEPTED, fresh);
      end
    join
    wait_answered(fresh);
    check_word($sformatf("%s: STATUS in the first packet after the resets", what), resp_data[fresh % SLOTS][1] & ~STATUS_BUSY, STATUS_CORE_RESET);
    check_core_reset(what);
  endtask

  // One reset asserted offset_ns after the first word of a command is taken.
  task automatic sweep_point(input int kind, input int command, input real offset_ns);
    logic [31:0] set [6];
    logic [31:0] value;
    logic [31:0] damping;
    logic [31:0] old_damping;
    int     id;
    int     fresh;
    int     slot;
    int     count;
    bit     core;
    bit     fabric;
    real    overlap;
    string  what;
    core = (kind != 1);
    fabric = (kind != 0);
    overlap = (kind == 2) ? real'($urandom_range(0, 3000)) / 10.0 - 149.95 : 0.0;
    what = $sformatf("reset sweep, %s, command %0d, %0.1f ns after its first word", kind == 0 ? "rst_n" : kind == 1 ? "fab_rst_n" : "both resets", command, offset_ns);
    random_traffic($urandom_range(0, 2));
    out_mode = ($urandom_range(0, 1) == 1) ? OUT_RANDOM : OUT_ALWAYS;
    random_set(set);
    damping = $urandom & 32'hFFFF;
    old_damping = config_value[1];
    count = commit_count;
    if (command == 2) commits_allowed = commit_count + 1;
    slot = next_id % SLOTS;
    fork
      begin
        case (command)
          0: post_simple(OP_READ_COEF, 8'h00, ACCEPTED, id);
          1: post_write(REG_DAMPING, damping, ACCEPTED, id);
          default: post_load(set, ACCEPTED, id);
        endcase
      end
      begin
        wait (words_taken[slot] != 0);
        #(offset_ns);
        pulse_resets(core, fabric, overlap);
      end
      begin
        wait (words_taken[slot] != 0);
        #(offset_ns + (overlap > 0.0 ? overlap : -overlap) + 100.0);
        post_simple(OP_READ_REG, REG_STATUS, ACCEPTED, fresh);
      end
    join
    wait_answered(fresh);
    value = resp_data[fresh % SLOTS][1];
    fab_cycles(24);
    if (core) begin
      check_word($sformatf("%s: STATUS in the first packet after the reset", what), value & ~STATUS_BUSY, STATUS_CORE_RESET);
      wait_commit(commits_allowed, 600, $sformatf("%s: identity set", what));
      check_set($sformatf("%s: commit after the core reset", what), port_set, IDENTITY);
      expect_reg(what, REG_DAMPING, CONFIG_RESET[1]);
      expect_coef(what, IDENTITY);
      clear_core_reset();
    end else begin
      check_word($sformatf("%s: STATUS in the first packet after the reset", what), value & ~STATUS_BUSY, status_expected(1'b0));
      if (command != 2 && value[4]) fail($sformatf("%s: busy after a fabric reset at idle", what));
      if (command == 1) begin
        read_reg(REG_DAMPING, value);
        if (value != old_damping && !(packet_done[slot] && value == damping))
          fail($sformatf("%s: DAMPING %h, expected %h%s", what, value, old_damping, packet_done[slot] ? $sformatf(" or %h", damping) : ""));
        config_value[1] = value;
      end
      if (command == 2) begin
        if (!packet_done[slot] && commit_count != count) fail($sformatf("%s: a cut LOAD_COEF was committed", what));
        if (commit_count == count + 1) begin
          check_set($sformatf("%s: commit of a LOAD_COEF taken before the reset", what), port_set, set);
          committed = set;
        end else if (commit_count != count) begin
          fail($sformatf("%s: %0d commits", what, commit_count - count));
        end
      end
      expect_coef(what, committed);
    end
    commits_allowed = commit_count;
    out_mode = OUT_ALWAYS;
  endtask

  task automatic run_resets();
    real step;
    load_vectors("lowlevel");
    watchdog_cycles = 200000;
    power_up(1'b1);
    check_core_reset("power-up");
    random_traffic(16);
    stream_defaults();

    // each reset alone in mid-traffic
    cut_load(1'b1, "rst_n during LOAD_COEF");
    random_traffic(4);
    cut_response(1'b1, "rst_n during a READ_COEF response");
    random_traffic(4);
    core_reset_in_update();
    cut_load(1'b0, "fab_rst_n during LOAD_COEF");
    cut_response(1'b0, "fab_rst_n during a READ_COEF response");
    fabric_reset_in_update();
    scan_mode_resets();

    // both resets, in several overlaps
    random_traffic(4);
    both_resets(0.0, "both resets together");
    random_traffic(4);
    both_resets(130.0, "rst_n, then fab_rst_n 130 ns later");
    random_traffic(4);
    both_resets(-250.0, "fab_rst_n, then rst_n 250 ns later");

    // each reset kind swept across the trip of a command through the bridge; offsets never fall on a fab_clk edge
    step = 6.1;
    for (int kind = 0; kind < 3; kind++)
      for (int i = 0; i < 48; i++)
        sweep_point(kind, i % 3, 0.37 + step * real'(i));
    random_traffic(8);
  endtask

  // REGISTERS
  task automatic expect_bad(input string what, input int count);
    int id;
    send(count, BAD_PACKET, id);
    wait_answered(id);
    if (resp_result[id % SLOTS] != RESULT_BAD_PACKET) fail($sformatf("%s: result %0d, BAD_PACKET was due", what, resp_result[id % SLOTS]));
  endtask

  task automatic bad_length(input logic [3:0] opcode, input logic [7:0] address, input int count);
    begin_packet();
    packet[0] = header(opcode, address);
    for (int i = 1; i < count; i++) packet[i] = $urandom;
    expect_bad($sformatf("opcode %h with %0d words", opcode, count), count);
  endtask

  task automatic run_registers();
    logic [31:0] status;
    logic [31:0] set [6];
    logic [7:0]  unknown [12];
    logic [31:0] values [4];
    int id;
    int count;
    int writes;
    longint trigger_cycle;
    watchdog_cycles = 120000;
    power_up(1'b0);
    out_mode = OUT_RANDOM;

    // reset values
    wait_idle(1000, status);
    check_word("STATUS after power-up", status, STATUS_CORE_RESET);
    check_config("reset values");
    check_state("reset values");
    expect_reg("reset value", REG_REFUSED, 32'h0);
    write_reg(REG_STATUS, 32'h0);
    core_reset_unread = 1'b0;
    expect_reg("STATUS after a write to STATUS", REG_STATUS, 32'h0);

    // configuration registers
    in_gaps = 1'b1;
    for (int k = 0; k < 6; k++) begin
      values[0] = 32'hFFFF_FFFF;
      values[1] = 32'h0;
      values[2] = $urandom;
      values[3] = $urandom;
      for (int v = 0; v < 4; v++) begin
        write_reg(CONFIG_ADDRESS[k], values[v]);
        expect_reg("write and read", CONFIG_ADDRESS[k], values[v] & CONFIG_MASK[k]);
      end
    end
    check_config("after writes to every configuration register");

    // writes to read-only registers and unknown addresses
    unknown = '{8'h00, 8'h07, 8'h08, 8'h0F, 8'h16, 8'h17, 8'h1F, 8'h20, 8'h41, 8'h7F, 8'h80, 8'hFF};
    for (int a = 8'h11; a <= 8'h15; a++) begin
      begin_packet();
      packet[0] = header(OP_WRITE_REG, 8'(a));
      packet[1] = 32'h0000_0055;
      expect_bad($sformatf("WRITE_REG to read-only %h", a), 2);
    end
    for (int i = 0; i < 12; i++) begin
      begin_packet();
      packet[0] = header(OP_WRITE_REG, unknown[i]);
      packet[1] = $urandom;
      expect_bad($sformatf("WRITE_REG to unknown %h", unknown[i]), 2);
      begin_packet();
      packet[0] = header(OP_READ_REG, unknown[i]);
      expect_bad($sformatf("READ_REG from unknown %h", unknown[i]), 1);
    end
    check_config("after bad writes");
    check_state("after writes to read-only registers");

    // wrong lengths and unknown opcodes, each followed at once by a good packet
    count = commit_count;
    writes = write_cycles;
    bad_length(OP_WRITE_REG, REG_DAMPING, 1);
    expect_reg("after a short WRITE_REG", REG_DAMPING, config_value[1]);
    bad_length(OP_WRITE_REG, REG_DAMPING, 3);
    expect_reg("after a long WRITE_REG", REG_DAMPING, config_value[1]);
    for (int n = 1; n <= 8; n++)
      if (n != 7) bad_length(OP_LOAD_COEF, 8'h00, n);
    bad_length(OP_TRIGGER, 8'h00, 2);
    bad_length(OP_ABORT, 8'h00, 3);
    bad_length(OP_READ_REG, REG_WINDOW, 2);
    bad_length(OP_READ_REG, REG_STATUS, 17);
    bad_length(OP_READ_COEF, 8'h00, 2);
    for (int op = 0; op < 16; op++)
      if (op == 0 || op > 6) bad_length(4'(op), 8'h00, 1);
    bad_length(4'h9, 8'h00, 3);
    bad_length(4'hF, 8'h00, 2);
    fab_cycles(40);
    if (commit_count != count || write_cycles != writes) fail("a bad packet reached the coefficient port");
    check_config("after bad packets");
    check_state("after bad packets");

    // windows outside 1 to 16
    in_gaps = 1'b0;
    values[0] = 32'd0;
    values[1] = 32'd17;
    values[2] = 32'hFFFF_FFE0;
    values[3] = 32'hFFFF_FFFF;
    for (int v = 0; v < 4; v++) begin
      write_reg(REG_WINDOW, values[v]);
      post_trigger(ACCEPTED, id);
      wait_answered(id);
      wait_idle(2000, status);
      last_error = ERROR_BAD_WINDOW;
      check_word($sformatf("trigger with WINDOW %h", values[v]), status, status_expected(1'b0));
    end
    if (commit_count != count || write_cycles != writes) fail("a trigger with a bad window reached the coefficient port");
    write_reg(REG_STATUS, 32'hFFFF_FFFF);
    check_state("after bad windows and a write to STATUS");

    // busy, refused commands and the REFUSED limit, then an abort
    for (int k = 0; k < 6; k++) write_reg(CONFIG_ADDRESS[k], CONFIG_RESET[k]);
    write_reg(REG_WINDOW, 32'd1);
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    trigger_cycle = packet_cycle[id % SLOTS];
    read_reg(REG_STATUS, status);
    check_word("STATUS during an update", status, status_expected(1'b1));
    out_mode = OUT_ALWAYS;
    for (int i = 0; i < 262; i++) begin
      if (i % 50 == 7) begin
        random_set(set);
        post_load(set, REFUSED, id);
      end else begin
        post_trigger(REFUSED, id);
      end
    end
    wait_answered(id);
    expect_reg("REFUSED after 262 refused commands", REG_REFUSED, 32'd255);
    read_reg(REG_STATUS, status);
    check_word("STATUS after refused commands", status, status_expected(1'b1));

    // An update that passes its refine sets LAG, so the streams start just before the abort to
    // make it land in the capture. They must start before the capture timeout.
    if (core_cycle > trigger_cycle + 3900)
      fail($sformatf("refused commands took %0d clk cycles, too long to abort the update in its capture", core_cycle - trigger_cycle));
    start_stream(SOURCE_SYNTHETIC, 0, 0);
    post_simple(OP_ABORT, 8'h00, ACCEPTED, id);
    wait_answered(id);
    wait_idle(2000, status);
    last_error = ERROR_ABORTED;
    if (commit_count != count || write_cycles != writes) fail("an aborted update reached the coefficient port");
    check_state("after an abort during an update");
    post_simple(OP_ABORT, 8'h00, ACCEPTED, id);
    wait_answered(id);
    check_state("after an abort at idle");
    stop_stream();

    // STATUS.saturated, set by the updates of saturated.memh, and met by STATUS accesses at the commit
    stream_defaults();
    run_next_file("saturated");
    status_races();
  endtask

  // STATUS AROUND A COMMIT
  // Update 0 of saturated.memh sets STATUS.saturated in its coef_commit cycle C. Each point repeats
  // it from a core reset, with one command whose last word is taken by a fab_clk edge 0.35 to 0.47
  // clk periods after the clk edge that starts cycle C+k. At that phase the bridge takes a fixed
  // number of cycles, so the command is decoded in cycle C+k+decode_offset. READ_COEF gives the
  // offset, because it returns the old set when decoded in cycle C and the new set a cycle later.
  localparam int  POINT_READ_COEF    = 0;
  localparam int  POINT_WRITE        = 1;
  localparam int  POINT_READ         = 2;
  localparam int  POINT_UPDATES      = 3;
  localparam real POINT_PHASE        = 0.35;
  localparam real POINT_TOLERANCE    = 0.12;
  localparam int  CALIBRATION_POINTS = 8;
  localparam int  FIRST_GUESS        = -9;    // any start works, the search walks to the boundary

  int decode_offset;

  function automatic string cycle_text(int offset);
    if (offset == 0) return "C";
    return $sformatf("C%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
  endfunction

  task automatic status_point(input int kind, input int k, input logic [31:0] value, output logic [31:0] got);
    logic [31:0] status;
    logic [31:0] loaded [6];
    logic [31:0] want [6];
    int      id;
    int      command_id;
    int      count;
    int      words;
    longint  best_start;
    longint  take_edge;
    longint  candidate;
    longint  commit_at;
    real     best_error;
    real     period;
    real     landed;
    realtime target;
    realtime edge_time;
    string   what;
    period = 2.0 * core_half_ns;
    words = (kind == POINT_WRITE) ? 2 : 1;
    what = kind == POINT_WRITE ? "WRITE_REG of STATUS" : kind == POINT_READ ? "READ_REG of STATUS" : kind == POINT_UPDATES ? "READ_REG of UPDATES" : "READ_COEF";
    got = 32'hFFFF_FFFF;

    // core reset, which clears the flag of the point before
    pulse_resets(1'b1, 1'b0, 0.0);
    wait_commit(commits_allowed, 600, "identity set after a core reset");
    wait_idle(2000, status);
    check_word("STATUS after the core reset of a point", status, STATUS_CORE_RESET);
    clear_core_reset();
    for (int i = 0; i < 6; i++) begin
      loaded[i] = block_word(0, 19 + i);
      want[i] = block_word(0, 10 + i);
    end
    load_coef(loaded);

    // a failed update first, so that the commit changes the error code that STATUS shows
    if (kind == POINT_READ) begin
      write_reg(REG_WINDOW, 32'd0);
      post_trigger(ACCEPTED, id);
      wait_answered(id);
      wait_idle(2000, status);
      last_error = ERROR_BAD_WINDOW;
      check_word("STATUS after an update with WINDOW 0", status, status_expected(1'b0));
    end
    write_file_config(0);
    count = commit_count;
    commits_allowed = commit_count + 1;
    post_trigger(ACCEPTED, id);
    wait_answered(id);
    @(posedge clk);

    // stream start that puts a fab_clk edge at the phase in cycle C+k
    best_error = 1.0e9;
    best_start = 0;
    take_edge = 0;
    for (longint s = core_cycle + 8; s < core_cycle + 120; s++) begin
      target = core_edge_at(s + status_delay + longint'(k)) + POINT_PHASE * period;
      candidate = fab_cycle + longint'($floor((target - fab_edge_time) / (2.0 * FAB_HALF_NS) + 0.5));
      if (real'(fab_edge_at(candidate) - target) < 0.0) candidate++;
      if (real'(fab_edge_at(candidate) - target) < best_error) begin
        best_error = fab_edge_at(candidate) - target;
        best_start = s;
        take_edge = candidate;
      end
    end
    edge_time = fab_edge_at(take_edge);
    if (best_error > POINT_TOLERANCE * period)
      fail($sformatf("%s in cycle %s: no stream start puts a fab_clk edge within %0.2f clk periods of the phase", what, cycle_text(k), POINT_TOLERANCE));
    start_stream(SOURCE_FILE, 0, best_start);
    while (!(stream_active && stream_position > 0)) @(posedge clk);
    if (stream_start_cycle != best_start)
      fail($sformatf("%s in cycle %s: stream started in cycle %0d, not in the planned %0d", what, cycle_text(k), stream_start_cycle, best_start));

    // the command, last word on the planned edge
    while (fab_cycle < take_edge - 1 - longint'(words)) @(posedge fab_clk);
    case (kind)
      POINT_WRITE: post_write(REG_STATUS, value, ACCEPTED, command_id);
      POINT_READ:  post_simple(OP_READ_REG, REG_STATUS, ACCEPTED, command_id);
      POINT_UPDATES: post_simple(OP_READ_REG, REG_UPDATES, ACCEPTED, command_id);
      default:     post_simple(OP_READ_COEF, 8'h00, ACCEPTED, command_id);
    endcase
    wait_answered(command_id);
    wait_commit(count + 1, UPDATE_LIMIT + 4000, $sformatf("update with a %s near its commit", what));
    wait_idle(UPDATE_LIMIT, status);
    commit_at = commit_cycle;
    check_set($sformatf("update with a %s near its commit", what), port_set, want);
    expect_file_result(0);
    last_error = ERROR_OK;
    last_lag = block_word(0, 7);

    // where it landed
    landed = (packet_time[command_id % SLOTS] - core_edge_at(commit_at + longint'(k))) / period;
    note($sformatf("%s: last word taken %0.2f clk periods into cycle %s, with C the coef_commit cycle %0d",
                   what, landed, cycle_text(k), commit_at));
    if (commit_at - stream_start_cycle != status_delay)
      fail($sformatf("%s: coef_commit %0d cycles after the stream start, %0d in update 0 of saturated.memh, so the case is not placed", what, commit_at - stream_start_cycle, status_delay));
    if (packet_time[command_id % SLOTS] - edge_time > 0.01 || edge_time - packet_time[command_id % SLOTS] > 0.01)
      fail($sformatf("%s: last word taken at %0.3f ns, not on the planned fab_clk edge at %0.3f ns, so the case is not placed", what, packet_time[command_id % SLOTS], edge_time));
    if (landed < POINT_PHASE - 0.001 || landed > POINT_PHASE + POINT_TOLERANCE)
      fail($sformatf("%s: last word taken %0.2f clk periods into cycle %s, outside %0.2f to %0.2f", what, landed, cycle_text(k), POINT_PHASE, POINT_PHASE + POINT_TOLERANCE));
    if (kind == POINT_READ || kind == POINT_UPDATES) begin
      got = resp_data[command_id % SLOTS][1];
    end else if (kind == POINT_READ_COEF) begin
      if (response_set(command_id) == loaded) got = 32'd0;
      else if (response_set(command_id) == want) got = 32'd1;
      else fail($sformatf("READ_COEF near a commit returned %s, neither the old nor the new set", set_text(response_set(command_id))));
    end
  endtask

  task automatic status_write(input int decoded, input logic [31:0] value, input bit outcome);
    logic [31:0] got;
    status_point(POINT_WRITE, decoded - decode_offset, value, got);
    read_reg(REG_STATUS, got);
    note($sformatf("WRITE_REG of STATUS decoded in cycle %s: STATUS %h after the update", cycle_text(decoded), got));
    if (got[6] !== outcome)
      fail($sformatf("WRITE_REG of STATUS decoded in cycle %s left saturated %0b, %0b was due", cycle_text(decoded), got[6], outcome));
    saturated = outcome;
    check_state($sformatf("WRITE_REG of STATUS decoded in cycle %s", cycle_text(decoded)));
  endtask

  task automatic status_read(input int decoded, input bit outcome);
    logic [31:0] got;
    status_point(POINT_READ, decoded - decode_offset, 32'h0, got);
    note($sformatf("READ_REG of STATUS decoded in cycle %s returned %h", cycle_text(decoded), got));
    if (got[6] !== outcome)
      fail($sformatf("READ_REG of STATUS decoded in cycle %s returned saturated %0b, %0b was due", cycle_text(decoded), got[6], outcome));
    if (got[4] === 1'b0 && got[3:0] !== 4'(ERROR_OK))
      fail($sformatf("READ_REG of STATUS decoded in cycle %s returned busy 0 with error %0d, the code of the update before", cycle_text(decoded), got[3:0]));
    check_state($sformatf("READ_REG of STATUS decoded in cycle %s", cycle_text(decoded)));
  endtask

  task automatic updates_read(input int decoded);
    logic [31:0] got;
    status_point(POINT_UPDATES, decoded - decode_offset, 32'h0, got);
    note($sformatf("READ_REG of UPDATES decoded in cycle %s returned %0d", cycle_text(decoded), got));
    if (got !== 32'(updates & 16'hFFFF))
      fail($sformatf("READ_REG of UPDATES decoded in cycle %s returned %0d, %0d was due after the commit", cycle_text(decoded), got, updates & 16'hFFFF));
    check_state($sformatf("READ_REG of UPDATES decoded in cycle %s", cycle_text(decoded)));
  endtask

  task automatic status_races();
    logic [31:0] got;
    int  k;
    int  old_at;
    int  new_at;
    bit  found;
    watchdog_cycles = core_cycle + 20000 + longint'(CALIBRATION_POINTS + 6) * 26000;
    if (block_word(0, 17) != 32'd1 || block_word(0, 18) != 32'd1 || block_word(0, 6) != ERROR_OK || block_word(0, 25) != 32'd1)
      fail("update 0 of saturated.memh must follow a core reset and a load, commit, and set STATUS.saturated");
    if (status_delay == 0) begin
      fail("no commit of update 0 of saturated.memh to place the points by");
      return;
    end

    // decode offset, from READ_COEF on both sides of the commit
    k = FIRST_GUESS;
    old_at = -1000;
    new_at = 1000;
    found = 1'b0;
    for (int point = 0; point < CALIBRATION_POINTS && !found; point++) begin
      status_point(POINT_READ_COEF, k, 32'h0, got);
      note($sformatf("READ_COEF with its last word in cycle %s returned the %s set", cycle_text(k), got == 0 ? "old" : "new"));
      check_state($sformatf("READ_COEF with its last word in cycle %s", cycle_text(k)));
      if (got == 0) begin
        if (k > old_at) old_at = k;
        k++;
      end else begin
        if (k < new_at) new_at = k;
        k--;
      end
      if (old_at >= new_at) begin
        fail($sformatf("READ_COEF returned the old set with its last word in cycle %s and the new set in cycle %s", cycle_text(old_at), cycle_text(new_at)));
        return;
      end
      found = (new_at == old_at + 1);
    end
    if (!found) begin
      fail($sformatf("READ_COEF found no cycle of the commit in %0d points, so STATUS cannot be placed", CALIBRATION_POINTS));
      return;
    end
    decode_offset = -old_at;
    note($sformatf("a command with its last word taken in cycle C+k is decoded in cycle C+k%s%0d", decode_offset < 0 ? "-" : "+", decode_offset < 0 ? -decode_offset : decode_offset));

    // writes one cycle before, in and one cycle after the commit cycle, then reads of STATUS in it
    // and after it, and of UPDATES after it
    status_write(-1, 32'hFFFF_FFFF, 1'b1);
    status_write(0, 32'h0000_0000, 1'b1);
    status_write(1, 32'hFFFF_FFFF, 1'b0);
    status_read(0, 1'b0);
    status_read(1, 1'b1);
    updates_read(1);

    // a fabric reset leaves the flag
    pulse_resets(1'b0, 1'b1, 0.0);
    fab_cycles(24);
    check_state("fabric reset after a saturating update");
  endtask
