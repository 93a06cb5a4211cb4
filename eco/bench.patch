diff --git a/tb/tansy_dpd_tb.sv b/tb/tansy_dpd_tb.sv
index c6cb6b4..3fa527d 100644
--- a/tb/tansy_dpd_tb.sv
+++ b/tb/tansy_dpd_tb.sv
@@ -50,6 +50,7 @@ module tansy_dpd_tb;
 
   localparam logic [31:0] STATUS_BUSY       = 32'h010;
   localparam logic [31:0] STATUS_GAIN_VALID = 32'h020;
+  localparam logic [31:0] STATUS_SATURATED  = 32'h040;
   localparam logic [31:0] STATUS_CORE_RESET = 32'h100;
 
   typedef logic [31:0] coefficient_set [6];
diff --git a/tb/tansy_dpd_tb_runs.svh b/tb/tansy_dpd_tb_runs.svh
index 5a0a63b..438eeea 100644
--- a/tb/tansy_dpd_tb_runs.svh
+++ b/tb/tansy_dpd_tb_runs.svh
@@ -171,6 +171,7 @@
       // update 5 of edge is the first to hold a negative committed lag
       if (name == "edge" && u == 5) file_aborts(u);
       else file_update(u);
+      if (name == "saturated" && u == 0) status_delay = commit_cycle - stream_start_cycle;
     end
   endtask
 
@@ -976,4 +977,204 @@
     wait_answered(id);
     check_state("after an abort at idle");
     stop_stream();
+
+    // STATUS.saturated, set by the updates of saturated.memh, and met by STATUS accesses at the commit
+    stream_defaults();
+    run_next_file("saturated");
+    status_races();
+  endtask
+
+  // STATUS AROUND A COMMIT
+  // Update 0 of saturated.memh sets STATUS.saturated in its coef_commit cycle C. Each point repeats
+  // it from a core reset, with one command whose last word is taken by a fab_clk edge 0.35 to 0.47
+  // clk periods after the clk edge that starts cycle C+k. At that phase the bridge takes a fixed
+  // number of cycles, so the command is decoded in cycle C+k+decode_offset. READ_COEF gives the
+  // offset, because it returns the old set when decoded in cycle C and the new set a cycle later.
+  localparam int  POINT_READ_COEF    = 0;
+  localparam int  POINT_WRITE        = 1;
+  localparam int  POINT_READ         = 2;
+  localparam real POINT_PHASE        = 0.35;
+  localparam real POINT_TOLERANCE    = 0.12;
+  localparam int  CALIBRATION_POINTS = 8;
+  localparam int  FIRST_GUESS        = -9;    // any start works, the search walks to the boundary
+
+  int decode_offset;
+
+  function automatic string cycle_text(int offset);
+    if (offset == 0) return "C";
+    return $sformatf("C%s%0d", offset > 0 ? "+" : "-", offset > 0 ? offset : -offset);
+  endfunction
+
+  task automatic status_point(input int kind, input int k, input logic [31:0] value, output logic [31:0] got);
+    logic [31:0] status;
+    logic [31:0] loaded [6];
+    logic [31:0] want [6];
+    int      id;
+    int      command_id;
+    int      count;
+    int      words;
+    longint  best_start;
+    longint  take_edge;
+    longint  candidate;
+    longint  commit_at;
+    real     best_error;
+    real     period;
+    real     landed;
+    realtime target;
+    realtime edge_time;
+    string   what;
+    period = 2.0 * core_half_ns;
+    words = (kind == POINT_WRITE) ? 2 : 1;
+    what = kind == POINT_WRITE ? "WRITE_REG of STATUS" : kind == POINT_READ ? "READ_REG of STATUS" : "READ_COEF";
+    got = 32'hFFFF_FFFF;
+
+    // core reset, which clears the flag of the point before
+    pulse_resets(1'b1, 1'b0, 0.0);
+    wait_commit(commits_allowed, 600, "identity set after a core reset");
+    wait_idle(2000, status);
+    check_word("STATUS after the core reset of a point", status, STATUS_CORE_RESET);
+    clear_core_reset();
+    for (int i = 0; i < 6; i++) begin
+      loaded[i] = block_word(0, 19 + i);
+      want[i] = block_word(0, 10 + i);
+    end
+    load_coef(loaded);
+    write_file_config(0);
+    count = commit_count;
+    commits_allowed = commit_count + 1;
+    post_trigger(ACCEPTED, id);
+    wait_answered(id);
+    @(posedge clk);
+
+    // stream start that puts a fab_clk edge at the phase in cycle C+k
+    best_error = 1.0e9;
+    best_start = 0;
+    take_edge = 0;
+    for (longint s = core_cycle + 8; s < core_cycle + 120; s++) begin
+      target = core_edge_at(s + status_delay + longint'(k)) + POINT_PHASE * period;
+      candidate = fab_cycle + longint'($floor((target - fab_edge_time) / (2.0 * FAB_HALF_NS) + 0.5));
+      if (real'(fab_edge_at(candidate) - target) < 0.0) candidate++;
+      if (real'(fab_edge_at(candidate) - target) < best_error) begin
+        best_error = fab_edge_at(candidate) - target;
+        best_start = s;
+        take_edge = candidate;
+      end
+    end
+    edge_time = fab_edge_at(take_edge);
+    if (best_error > POINT_TOLERANCE * period)
+      fail($sformatf("%s in cycle %s: no stream start puts a fab_clk edge within %0.2f clk periods of the phase", what, cycle_text(k), POINT_TOLERANCE));
+    start_stream(SOURCE_FILE, 0, best_start);
+    while (!(stream_active && stream_position > 0)) @(posedge clk);
+    if (stream_start_cycle != best_start)
+      fail($sformatf("%s in cycle %s: stream started in cycle %0d, not in the planned %0d", what, cycle_text(k), stream_start_cycle, best_start));
+
+    // the command, last word on the planned edge
+    while (fab_cycle < take_edge - 1 - longint'(words)) @(posedge fab_clk);
+    case (kind)
+      POINT_WRITE: post_write(REG_STATUS, value, ACCEPTED, command_id);
+      POINT_READ:  post_simple(OP_READ_REG, REG_STATUS, ACCEPTED, command_id);
+      default:     post_simple(OP_READ_COEF, 8'h00, ACCEPTED, command_id);
+    endcase
+    wait_answered(command_id);
+    wait_commit(count + 1, UPDATE_LIMIT + 4000, $sformatf("update with a %s near its commit", what));
+    wait_idle(UPDATE_LIMIT, status);
+    commit_at = commit_cycle;
+    check_set($sformatf("update with a %s near its commit", what), port_set, want);
+    expect_file_result(0);
+    last_error = ERROR_OK;
+    last_lag = block_word(0, 7);
+
+    // where it landed
+    landed = (packet_time[command_id % SLOTS] - core_edge_at(commit_at + longint'(k))) / period;
+    note($sformatf("%s: last word taken %0.2f clk periods into cycle %s, with C the coef_commit cycle %0d",
+                   what, landed, cycle_text(k), commit_at));
+    if (commit_at - stream_start_cycle != status_delay)
+      fail($sformatf("%s: coef_commit %0d cycles after the stream start, %0d in update 0 of saturated.memh, so the case is not placed", what, commit_at - stream_start_cycle, status_delay));
+    if (packet_time[command_id % SLOTS] - edge_time > 0.01 || edge_time - packet_time[command_id % SLOTS] > 0.01)
+      fail($sformatf("%s: last word taken at %0.3f ns, not on the planned fab_clk edge at %0.3f ns, so the case is not placed", what, packet_time[command_id % SLOTS], edge_time));
+    if (landed < POINT_PHASE - 0.001 || landed > POINT_PHASE + POINT_TOLERANCE)
+      fail($sformatf("%s: last word taken %0.2f clk periods into cycle %s, outside %0.2f to %0.2f", what, landed, cycle_text(k), POINT_PHASE, POINT_PHASE + POINT_TOLERANCE));
+    if (kind == POINT_READ) begin
+      got = resp_data[command_id % SLOTS][1];
+    end else if (kind == POINT_READ_COEF) begin
+      if (response_set(command_id) == loaded) got = 32'd0;
+      else if (response_set(command_id) == want) got = 32'd1;
+      else fail($sformatf("READ_COEF near a commit returned %s, neither the old nor the new set", set_text(response_set(command_id))));
+    end
+  endtask
+
+  task automatic status_write(input int decoded, input logic [31:0] value, input bit outcome);
+    logic [31:0] got;
+    status_point(POINT_WRITE, decoded - decode_offset, value, got);
+    read_reg(REG_STATUS, got);
+    note($sformatf("WRITE_REG of STATUS decoded in cycle %s: STATUS %h after the update", cycle_text(decoded), got));
+    if (got[6] !== outcome)
+      fail($sformatf("WRITE_REG of STATUS decoded in cycle %s left saturated %0b, %0b was due", cycle_text(decoded), got[6], outcome));
+    saturated = outcome;
+    check_state($sformatf("WRITE_REG of STATUS decoded in cycle %s", cycle_text(decoded)));
+  endtask
+
+  task automatic status_read(input int decoded, input bit outcome);
+    logic [31:0] got;
+    status_point(POINT_READ, decoded - decode_offset, 32'h0, got);
+    note($sformatf("READ_REG of STATUS decoded in cycle %s returned %h", cycle_text(decoded), got));
+    if (got[6] !== outcome)
+      fail($sformatf("READ_REG of STATUS decoded in cycle %s returned saturated %0b, %0b was due", cycle_text(decoded), got[6], outcome));
+    check_state($sformatf("READ_REG of STATUS decoded in cycle %s", cycle_text(decoded)));
+  endtask
+
+  task automatic status_races();
+    logic [31:0] got;
+    int  k;
+    int  old_at;
+    int  new_at;
+    bit  found;
+    watchdog_cycles = core_cycle + 20000 + longint'(CALIBRATION_POINTS + 5) * 26000;
+    if (block_word(0, 17) != 32'd1 || block_word(0, 18) != 32'd1 || block_word(0, 6) != ERROR_OK || block_word(0, 25) != 32'd1)
+      fail("update 0 of saturated.memh must follow a core reset and a load, commit, and set STATUS.saturated");
+    if (status_delay == 0) begin
+      fail("no commit of update 0 of saturated.memh to place the points by");
+      return;
+    end
+
+    // decode offset, from READ_COEF on both sides of the commit
+    k = FIRST_GUESS;
+    old_at = -1000;
+    new_at = 1000;
+    found = 1'b0;
+    for (int point = 0; point < CALIBRATION_POINTS && !found; point++) begin
+      status_point(POINT_READ_COEF, k, 32'h0, got);
+      note($sformatf("READ_COEF with its last word in cycle %s returned the %s set", cycle_text(k), got == 0 ? "old" : "new"));
+      check_state($sformatf("READ_COEF with its last word in cycle %s", cycle_text(k)));
+      if (got == 0) begin
+        if (k > old_at) old_at = k;
+        k++;
+      end else begin
+        if (k < new_at) new_at = k;
+        k--;
+      end
+      if (old_at >= new_at) begin
+        fail($sformatf("READ_COEF returned the old set with its last word in cycle %s and the new set in cycle %s", cycle_text(old_at), cycle_text(new_at)));
+        return;
+      end
+      found = (new_at == old_at + 1);
+    end
+    if (!found) begin
+      fail($sformatf("READ_COEF found no cycle of the commit in %0d points, so STATUS cannot be placed", CALIBRATION_POINTS));
+      return;
+    end
+    decode_offset = -old_at;
+    note($sformatf("a command with its last word taken in cycle C+k is decoded in cycle C+k%s%0d", decode_offset < 0 ? "-" : "+", decode_offset < 0 ? -decode_offset : decode_offset));
+
+    // writes one cycle before, in and one cycle after the commit cycle, then reads in it and after it
+    status_write(-1, 32'hFFFF_FFFF, 1'b1);
+    status_write(0, 32'h0000_0000, 1'b1);
+    status_write(1, 32'hFFFF_FFFF, 1'b0);
+    status_read(0, 1'b0);
+    status_read(1, 1'b1);
+
+    // a fabric reset leaves the flag
+    pulse_resets(1'b0, 1'b1, 0.0);
+    fab_cycles(24);
+    check_state("fabric reset after a saturating update");
   endtask
diff --git a/tb/tansy_dpd_tb_steps.svh b/tb/tansy_dpd_tb_steps.svh
index 292f3ca..8666bae 100644
--- a/tb/tansy_dpd_tb_steps.svh
+++ b/tb/tansy_dpd_tb_steps.svh
@@ -7,10 +7,12 @@
   logic [31:0] last_lag;
   int          updates;          // committed updates since the core reset
   bit          gain_valid;
+  bit          saturated;        // STATUS.saturated the bench expects
   int          update_count;     // updates in the vector file
   int          max_update_cycles;
   int          stream_delay;     // stream start after the trigger, 0 for at once
   longint      file_write_delay; // stream start to first coef_write in the last committed file update
+  longint      status_delay;     // stream start to coef_commit in update 0 of saturated.memh
 
   task automatic initialise_bench();
     in_lock = 1'b0;
@@ -101,10 +103,12 @@
     last_lag = 32'h0;
     updates = 0;
     gain_valid = 1'b0;
+    saturated = 1'b0;
     update_count = 0;
     max_update_cycles = 0;
     stream_delay = 0;
     file_write_delay = 0;
+    status_delay = 0;
     watchdog_cycles = 100000;
   endtask
 
@@ -140,7 +144,8 @@
 
   task automatic load_vectors(input string name);
     string path;
-    path = {"tests/cases/", name, ".memh"};
+    // The bench runs from the repository root, and its vectors are in the patched copy.
+    path = {"build/eco1/tests/cases/", name, ".memh"};
     for (int i = 0; i < VECTOR_WORDS; i++) vec[i] = 32'hFFFF_FFFF;
     $readmemh(path, vec);
     update_count = int'(vec[0]);
@@ -201,7 +206,7 @@
 
   function automatic logic [31:0] status_expected(bit busy);
     return last_error | (busy ? STATUS_BUSY : 32'h0) | (gain_valid ? STATUS_GAIN_VALID : 32'h0)
-      | (core_reset_unread ? STATUS_CORE_RESET : 32'h0);
+      | (saturated ? STATUS_SATURATED : 32'h0) | (core_reset_unread ? STATUS_CORE_RESET : 32'h0);
   endfunction
 
   // ACCESS PROCESS
@@ -275,6 +280,7 @@
         DO_WRITE: begin
           post_write(access_address, access_value, ACCEPTED, id);
           wait_answered(id);
+          if (access_address == REG_STATUS) saturated = 1'b0;
           for (int k = 0; k < 6; k++)
             if (access_address == CONFIG_ADDRESS[k]) config_value[k] = access_value & CONFIG_MASK[k];
         end
@@ -439,6 +445,7 @@
     last_lag = 32'h0;
     updates = 0;
     gain_valid = 1'b0;
+    saturated = 1'b0;
     core_reset_unread = 1'b1;
   endtask
 
@@ -523,6 +530,7 @@
     for (int k = 0; k < 6; k++) committed[k] = block_word(u, 10 + k);
     gain_i = block_word(u, 8);
     gain_q = block_word(u, 9);
+    saturated = block_word(u, 25)[0];
     updates++;
     gain_valid = 1'b1;
   endtask
@@ -548,6 +556,7 @@
     if (block_word(u, 18) == 32'd1) begin
       for (int k = 0; k < 6; k++) loaded[k] = block_word(u, 19 + k);
       load_coef(loaded);
+      expect_reg($sformatf("STATUS after the load before update %0d", u), REG_STATUS, status_expected(1'b0));
     end
     write_file_config(u);
     writes = write_cycles;
@@ -568,6 +577,7 @@
     wait_idle(UPDATE_LIMIT + 4000, status);
     last_error = 32'(error);
     last_lag = block_word(u, 7);
+    saturated = block_word(u, 25)[0];
     if (error != ERROR_OK) begin
       if (write_cycles != writes) fail($sformatf("%s: %0d coef_write cycles in a failed update", what, write_cycles - writes));
       if (commit_count != count) fail($sformatf("%s: commit in a failed update", what));
