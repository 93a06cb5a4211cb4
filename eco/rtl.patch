diff --git a/rtl/tansy_coef_port.sv b/rtl/tansy_coef_port.sv
index 1145da6..94b188d 100644
--- a/rtl/tansy_coef_port.sv
+++ b/rtl/tansy_coef_port.sv
@@ -32,12 +32,26 @@ module tansy_coef_port (
         end
     end
 
-    // PORT REGISTERS
-    // commit_pulse is a copy of coef_commit kept apart from the port register, which sits at the edge.
-    logic [2:0]  word_select;
+    // WORD SELECT AND COMMIT PULSE
+    // Both are registers of their own, placed beside the word mux and the commit logic. The
+    // select holds the index of the word that the port registers load next, so the port
+    // registers at the north pins drive neither the mux nor the committed set. The pulse
+    // follows the select, so that synthesis cannot merge it with coef_commit.
+    logic       writing;
+    logic [2:0] word_select;
     logic [31:0] word;
 
-    assign word_select = running ? step + 3'd1 : 3'd0;
+    assign writing = (!running && coef_start) || (running && !last_write);
+
+    always_ff @(posedge clk or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            word_select <= '0;
+            commit_pulse <= 1'b0;
+        end else begin
+            word_select <= writing ? word_select + 3'd1 : 3'd0;
+            commit_pulse <= (word_select == 3'd6);
+        end
+    end
 
     // word of the next set
     always_comb begin
@@ -63,17 +77,16 @@ module tansy_coef_port (
         endcase
     end
 
+    // PORT REGISTERS
     always_ff @(posedge clk or negedge core_reset_n) begin
         if (!core_reset_n) begin
             coef_write <= 1'b0;
             coef_index <= '0;
             coef_data <= '0;
             coef_commit <= 1'b0;
-            commit_pulse <= 1'b0;
         end else begin
             coef_commit <= last_write;
-            commit_pulse <= last_write;
-            if ((!running && coef_start) || (running && !last_write)) begin
+            if (writing) begin
                 coef_write <= 1'b1;
                 coef_index <= word_select;
                 coef_data <= word;
diff --git a/rtl/tansy_command.sv b/rtl/tansy_command.sv
index 1a3a755..d49bb14 100644
--- a/rtl/tansy_command.sv
+++ b/rtl/tansy_command.sv
@@ -39,7 +39,8 @@ module tansy_command (
     input  logic signed [23:0] gain_re,
     input  logic signed [23:0] gain_im,
     input  logic               gain_valid,
-    input  logic signed [10:0] lag32
+    input  logic signed [10:0] lag32,
+    input  logic               saturated_commit
 );
 
     localparam logic [3:0] OP_TRIGGER   = 4'h1;
@@ -103,6 +104,7 @@ module tansy_command (
     logic [2:0]  data_words;                    // response words after the header
     logic [3:0]  status_error;
     logic        status_core_reset;
+    logic        status_saturated;
     logic [15:0] update_count;
     logic [7:0]  refused_count;
 
@@ -193,6 +195,7 @@ module tansy_command (
                 read_value[3:0] = status_error;
                 read_value[4] = busy;
                 read_value[5] = gain_valid;
+                read_value[6] = status_saturated;
                 read_value[8] = status_core_reset;
             end
             ADDRESS_UPDATES: begin
@@ -408,6 +411,7 @@ module tansy_command (
         if (!core_reset_n) begin
             status_error <= '0;
             status_core_reset <= 1'b1;
+            status_saturated <= 1'b0;
             update_count <= '0;
             refused_count <= '0;
         end else begin
@@ -417,6 +421,13 @@ module tansy_command (
             if (register_write && (address == ADDRESS_STATUS)) begin
                 status_core_reset <= 1'b0;
             end
+
+            // A commit that saturated wins over a STATUS write in the same cycle.
+            if (saturated_commit) begin
+                status_saturated <= 1'b1;
+            end else if (register_write && (address == ADDRESS_STATUS)) begin
+                status_saturated <= 1'b0;
+            end
             if (update_commit) begin
                 update_count <= update_count + 16'd1;
             end
diff --git a/rtl/tansy_dpd.sv b/rtl/tansy_dpd.sv
index 840175c..6243456 100644
--- a/rtl/tansy_dpd.sv
+++ b/rtl/tansy_dpd.sv
@@ -117,6 +117,7 @@ module tansy_dpd #(
     logic signed [23:0] gain_im;
     logic        gain_valid;
     logic signed [10:0] lag32;
+    logic        saturated_commit;
 
     tansy_command u_command (
         .clk                   (clk),
@@ -150,7 +151,8 @@ module tansy_dpd #(
         .gain_re               (gain_re),
         .gain_im               (gain_im),
         .gain_valid            (gain_valid),
-        .lag32                 (lag32)
+        .lag32                 (lag32),
+        .saturated_commit      (saturated_commit)
     );
 
     // SEQUENCER
@@ -373,7 +375,8 @@ module tansy_dpd #(
         .commit_gain           (commit_gain),
         .load_write            (load_write),
         .load_index            (load_index),
-        .load_data             (load_data)
+        .load_data             (load_data),
+        .saturated_commit      (saturated_commit)
     );
 
     // COEFFICIENT PORT
diff --git a/rtl/tansy_solver.sv b/rtl/tansy_solver.sv
index 846f0f2..d8f829d 100644
--- a/rtl/tansy_solver.sv
+++ b/rtl/tansy_solver.sv
@@ -48,7 +48,8 @@ module tansy_solver #(
     output logic [191:0]       committed_set,
     output logic signed [23:0] gain_re,
     output logic signed [23:0] gain_im,
-    output logic               gain_valid
+    output logic               gain_valid,
+    output logic               saturated_commit      // committing an update whose next set saturated
 );
 
     // JOBS AND CODES
@@ -2508,6 +2509,31 @@ module tansy_solver #(
         end
     end
 
+    // SATURATION OF THE NEXT SET
+    // A part is saturated where its exact value lies outside 16 bits, at the step or at the
+    // rescale. The flag is cleared when a job starts, so it describes the set that the update
+    // commits.
+    logic step_clipped;
+    logic coefficient_clipped;
+    logic next_saturated;
+
+    assign step_clipped = (scale_destination_3 == SCALE_STEP_RE || scale_destination_3 == SCALE_STEP_IM)
+        && ((scale_result[34:16] != '0 && scale_result[34:16] != '1) || (step_sum[17:15] != '0 && step_sum[17:15] != '1));
+    assign coefficient_clipped = mac_store && (control_5.destination == MAC_COEFFICIENT_RE || control_5.destination == MAC_COEFFICIENT_IM)
+        && ((coefficient_high[26:15] != '0 && coefficient_high[26:15] != '1) || (coefficient_high[15:0] == 16'sh7FFF && coefficient_round));
+
+    always_ff @(posedge clk or negedge core_reset_n) begin
+        if (!core_reset_n) begin
+            next_saturated <= 1'b0;
+        end else if (state == IDLE && solver_start) begin
+            next_saturated <= 1'b0;
+        end else if (step_clipped || coefficient_clipped) begin
+            next_saturated <= 1'b1;
+        end
+    end
+
+    assign saturated_commit = commit && commit_gain && next_saturated;
+
     for (genvar k = 0; k < 6; k++) begin : gen_next
         logic load_hit;
         logic high_write;
