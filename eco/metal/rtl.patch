diff -ru a/rtl/pnc.sv b/rtl/pnc.sv
--- a/rtl/pnc.sv
+++ b/rtl/pnc.sv
@@ -102,6 +102,8 @@
   logic [31:0] history_record_count;
   logic [31:0] history_trigger_stamp;
   logic [31:0] history_arm_stamp;
+  logic        history_lost;
+  logic        history_lost_clear;
 
   // Symbols
   logic [255:0] sym_q;
@@ -170,6 +172,8 @@
     .history_record_count  (history_record_count),
     .history_trigger_stamp (history_trigger_stamp),
     .history_arm_stamp     (history_arm_stamp),
+    .history_lost          (history_lost),
+    .history_lost_clear    (history_lost_clear),
     .theta                 (theta),
     .freq                  (freq),
     .phase_error           (phase_error),
@@ -333,7 +337,9 @@
     .write_address     (history_write_address),
     .record_count      (history_record_count),
     .trigger_stamp     (history_trigger_stamp),
-    .arm_stamp         (history_arm_stamp)
+    .arm_stamp         (history_arm_stamp),
+    .lost              (history_lost),
+    .lost_clear        (history_lost_clear)
   );
 
 endmodule
diff -ru a/rtl/pnc_core_ctrl.sv b/rtl/pnc_core_ctrl.sv
--- a/rtl/pnc_core_ctrl.sv
+++ b/rtl/pnc_core_ctrl.sv
@@ -76,6 +76,8 @@
   input  logic [31:0] history_record_count,
   input  logic [31:0] history_trigger_stamp,
   input  logic [31:0] history_arm_stamp,
+  input  logic        history_lost,
+  output logic        history_lost_clear,
 
   // Loop state for fetches
   input  logic [23:0] theta,
@@ -288,16 +290,20 @@
     end
   end
 
-  // Fetched word, consistent at one edge
+  // Fetched word, consistent at one edge. The edge that copies a status
+  // word (kind 1) clears the loss-of-lock flag that the word carries.
   logic [63:0] snapshot;
 
+  assign history_lost_clear = fetch_start && fetch_kind == 3'd1;
+
   always_comb begin
     case (fetch_kind)
       3'd1: snapshot = {
         history_record_count,
         8'd0,
         history_write_address,
-        12'd0,
+        11'd0,
+        history_lost,
         acc_run,
         history_armed,
         history_frozen,
diff -ru a/rtl/pnc_history.sv b/rtl/pnc_history.sv
--- a/rtl/pnc_history.sv
+++ b/rtl/pnc_history.sv
@@ -38,6 +38,10 @@
   output logic [63:0] read_data,
   output logic        frozen,
   output logic        armed,
+
+  // Loss-of-lock flag, and its clear by a fetch of the status word
+  output logic        lost,
+  input  logic        lost_clear,
   output logic [7:0]  write_address,
   output logic [31:0] record_count,
   output logic [31:0] trigger_stamp,
@@ -57,9 +61,25 @@
   assign write_enable = record_step && decimation_count == 8'd0;
 
   // Loss of lock: the counter of a locked loop drops to 0 at this step, which
-  // ends the lock unless the length is 0
-  assign loss = adv_q && acc_run && trigger_on_loss && locked && !in_lock
-                && lock_length != 8'd0;
+  // ends the lock unless the length is 0. The step (adv_q) qualifies it,
+  // since in_lock shows the new error through the gap before the step.
+  logic        lock_lost;
+
+  assign lock_lost = adv_q && acc_run && locked && !in_lock && lock_length != 8'd0;
+  assign loss = lock_lost && trigger_on_loss;
+
+  // Loss-of-lock flag: set by every loss of lock, whether or not
+  // trigger_on_loss is set, and cleared at the edge at which a fetch of the
+  // status word copies it. A loss at that edge leaves it set.
+  always_ff @(posedge clk) begin
+    if (rst) begin
+      lost <= 1'b0;
+    end else if (lock_lost) begin
+      lost <= 1'b1;
+    end else if (lost_clear) begin
+      lost <= 1'b0;
+    end
+  end
 
   logic        armed_next;
   logic        frozen_next;
@@ -156,5 +176,6 @@
   // Recorder checks
   read_never_writes: assert property (@(posedge clk) disable iff (rst) read_enable |-> frozen && !write_enable);
   armed_not_frozen: assert property (@(posedge clk) disable iff (rst) armed |-> !frozen);
+  lost_only_at_step: assert property (@(posedge clk) disable iff (rst) !lost && !adv_q |=> !lost);
 
 endmodule
diff -ru a/rtl/pnc_ring.sv b/rtl/pnc_ring.sv
--- a/rtl/pnc_ring.sv
+++ b/rtl/pnc_ring.sv
@@ -56,7 +56,7 @@
 
   localparam int UNIQUE = (TONE_TAPS + 1) / 2;
   localparam logic [11:0] COEF_DEFAULT = 12'(1024 / TONE_TAPS);
-  localparam logic [31:0] BLOCK_ID = 32'h504E_4302;
+  localparam logic [31:0] BLOCK_ID = 32'h504E_4303;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_NODE = 8'h01;
