diff -ru a/rtl/pnc.sv b/rtl/pnc.sv
--- a/rtl/pnc.sv
+++ b/rtl/pnc.sv
@@ -44,6 +44,7 @@
   logic [7:0]  decimation;
   logic [7:0]  post;
   logic        trigger_on_loss;
+  logic        squelch;
   logic [95:0] coef;
 
   // Ring link
@@ -61,6 +62,7 @@
   logic [7:0]  xfer_decimation;
   logic [7:0]  xfer_post;
   logic        xfer_trigger_on_loss;
+  logic        xfer_squelch;
   logic [12*((TONE_TAPS+1)/2)-1:0] xfer_coef;
   logic        command_request;
   logic        command_ack;
@@ -85,6 +87,7 @@
   logic               in_lock;
   logic               acc_run;
   logic               locked;
+  logic               locked_late;
 
   // History
   logic [31:0] step_next;
@@ -105,6 +108,7 @@
   logic [127:0] symbol_phase;
   logic [63:0]  phase_even;
   logic [63:0]  phase_odd;
+  logic         squelch_active;
 
   // Control
   pnc_core_ctrl #(
@@ -129,6 +133,7 @@
     .xfer_decimation       (xfer_decimation),
     .xfer_post             (xfer_post),
     .xfer_trigger_on_loss  (xfer_trigger_on_loss),
+    .xfer_squelch          (xfer_squelch),
     .xfer_coef             (xfer_coef),
     .command_request       (command_request),
     .xfer_command          (xfer_command),
@@ -151,6 +156,7 @@
     .cfg_decimation        (decimation),
     .cfg_post              (post),
     .cfg_trigger_on_loss   (trigger_on_loss),
+    .cfg_squelch           (squelch),
     .cfg_coef              (coef),
     .step_next             (step_next),
     .history_arm           (history_arm),
@@ -198,6 +204,7 @@
     .xfer_decimation       (xfer_decimation),
     .xfer_post             (xfer_post),
     .xfer_trigger_on_loss  (xfer_trigger_on_loss),
+    .xfer_squelch          (xfer_squelch),
     .xfer_coef             (xfer_coef),
     .command_request       (command_request),
     .xfer_command          (xfer_command),
@@ -261,7 +268,8 @@
     .lock_count     (lock_count),
     .in_lock        (in_lock),
     .acc_run        (acc_run),
-    .locked         (locked)
+    .locked         (locked),
+    .locked_late    (locked_late)
   );
 
   // Phase interpolator
@@ -283,6 +291,8 @@
     assign phase_odd[16*j +: 16] = symbol_phase[32*j + 16 +: 16];
   end
 
+  assign squelch_active = squelch && !locked_late;
+
   pnc_slice u_slice [3:0] (
     .clk        (clk),
     .scan_en    (scan_en),
@@ -292,6 +302,7 @@
     .phase_even (phase_even),
     .phase_odd  (phase_odd),
     .delay      (delay),
+    .squelch    (squelch_active),
     .sym_out    (sym_out)
   );
 
diff -ru a/rtl/pnc_core_ctrl.sv b/rtl/pnc_core_ctrl.sv
--- a/rtl/pnc_core_ctrl.sv
+++ b/rtl/pnc_core_ctrl.sv
@@ -31,6 +31,7 @@
   input  logic [7:0]  xfer_decimation,
   input  logic [7:0]  xfer_post,
   input  logic        xfer_trigger_on_loss,
+  input  logic        xfer_squelch,
   input  logic [12*((TONE_TAPS+1)/2)-1:0] xfer_coef,
   input  logic        command_request,
   input  logic [1:0]  xfer_command,
@@ -57,6 +58,7 @@
   output logic [7:0]  cfg_decimation,
   output logic [7:0]  cfg_post,
   output logic        cfg_trigger_on_loss,
+  output logic        cfg_squelch,
   output logic [95:0] cfg_coef,
 
   // Step count and stamps
@@ -180,6 +182,7 @@
       cfg_decimation <= 8'd0;
       cfg_post <= 8'd128;
       cfg_trigger_on_loss <= 1'b0;
+      cfg_squelch <= 1'b0;
       config_needed <= 1'b1;
       apply_stamp <= '0;
     end else if (apply_load) begin
@@ -193,6 +196,7 @@
       cfg_decimation <= xfer_decimation;
       cfg_post <= xfer_post;
       cfg_trigger_on_loss <= xfer_trigger_on_loss;
+      cfg_squelch <= xfer_squelch;
       config_needed <= 1'b0;
       apply_stamp <= step_next;
     end
diff -ru a/rtl/pnc_pll.sv b/rtl/pnc_pll.sv
--- a/rtl/pnc_pll.sv
+++ b/rtl/pnc_pll.sv
@@ -26,7 +26,8 @@
   output logic [7:0]         lock_count,
   output logic               in_lock,
   output logic               acc_run,
-  output logic               locked
+  output logic               locked,
+  output logic               locked_late
 );
 
   localparam int PAD = 14 - TONE_TAPS / 2;
@@ -225,6 +226,22 @@
 
   assign locked = lock_count >= lock_length;
 
+  // Lock decision for the output squelch
+  // We carry locked for three steps, because the first locked that includes
+  // the error of a phase comes three steps before the words rotated by that
+  // phase leave the slices. A reset gives not locked.
+  logic [2:0] locked_delay;
+
+  always_ff @(posedge gated_clk_state) begin
+    if (rst) begin
+      locked_delay <= '0;
+    end else begin
+      locked_delay <= {locked_delay[1:0], locked};
+    end
+  end
+
+  assign locked_late = locked_delay[2];
+
   // Loop filter LF
   function automatic logic signed [23:0] gain_shift(input logic signed [23:0] value,
                                                    input logic [4:0]         shift);
diff -ru a/rtl/pnc_ring.sv b/rtl/pnc_ring.sv
--- a/rtl/pnc_ring.sv
+++ b/rtl/pnc_ring.sv
@@ -37,6 +37,7 @@
   output logic [7:0]  xfer_decimation,
   output logic [7:0]  xfer_post,
   output logic        xfer_trigger_on_loss,
+  output logic        xfer_squelch,
   output logic [12*((TONE_TAPS+1)/2)-1:0] xfer_coef,
   output logic        command_request,
   output logic [1:0]  xfer_command,
@@ -55,7 +56,7 @@
 
   localparam int UNIQUE = (TONE_TAPS + 1) / 2;
   localparam logic [11:0] COEF_DEFAULT = 12'(1024 / TONE_TAPS);
-  localparam logic [31:0] BLOCK_ID = 32'h504E_4301;
+  localparam logic [31:0] BLOCK_ID = 32'h504E_4302;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_NODE = 8'h01;
@@ -204,6 +205,7 @@
   logic [7:0]  shadow_decimation;
   logic [7:0]  shadow_post;
   logic        shadow_trigger_on_loss;
+  logic        shadow_squelch;
   logic [12*UNIQUE-1:0] shadow_coef;
 
   always_ff @(posedge ring_clk) begin
@@ -218,6 +220,7 @@
       shadow_decimation <= 8'd0;
       shadow_post <= 8'd128;
       shadow_trigger_on_loss <= 1'b0;
+      shadow_squelch <= 1'b0;
     end else if (write) begin
       case (address)
         ADDR_DELAY: begin
@@ -234,6 +237,7 @@
         ADDR_LOCK: begin
           shadow_lock_threshold <= payload[15:0];
           shadow_lock_length <= payload[23:16];
+          shadow_squelch <= payload[24];
         end
         ADDR_HISTORY: begin
           shadow_decimation <= payload[7:0];
@@ -319,6 +323,7 @@
       xfer_decimation <= shadow_decimation;
       xfer_post <= shadow_post;
       xfer_trigger_on_loss <= shadow_trigger_on_loss;
+      xfer_squelch <= shadow_squelch;
       xfer_coef <= shadow_coef;
     end
   end
@@ -459,6 +464,7 @@
       ADDR_LOCK: begin
         read_value[15:0] = shadow_lock_threshold;
         read_value[23:16] = shadow_lock_length;
+        read_value[24] = shadow_squelch;
       end
       ADDR_HISTORY: begin
         read_value[7:0] = shadow_decimation;
@@ -519,7 +525,7 @@
   end
 
   // Handshake checks
-  logic [70+12*UNIQUE-1:0] xfer_config;
+  logic [71+12*UNIQUE-1:0] xfer_config;
 
   assign xfer_config = {
     xfer_delay,
@@ -532,6 +538,7 @@
     xfer_decimation,
     xfer_post,
     xfer_trigger_on_loss,
+    xfer_squelch,
     xfer_coef
   };
 
diff -ru a/rtl/pnc_slice.sv b/rtl/pnc_slice.sv
--- a/rtl/pnc_slice.sv
+++ b/rtl/pnc_slice.sv
@@ -4,7 +4,8 @@
 // times are registered here (I4) and looked up in one sine/cosine table each
 // (T1). Phasor and word meet at the same step, and each lane is multiplied by
 // the conjugate phasor, rounded and saturated. A word that the delay line
-// marks as invalid leaves as zero, and so does every word during a reset.
+// marks as invalid leaves as zero, and so does every word during a reset or
+// while the output is squelched.
 module pnc_slice (
   input  logic        clk,
   input  logic        scan_en,
@@ -14,6 +15,7 @@
   input  logic [15:0] phase_even,
   input  logic [15:0] phase_odd,
   input  logic [6:0]  delay,
+  input  logic        squelch,
   output logic [63:0] sym_out
 );
 
@@ -152,7 +154,7 @@
   );
 
   always_ff @(posedge out_clk) begin
-    if (round_valid && !rst) begin
+    if (round_valid && !rst && !squelch) begin
       sym_out <= rotated;
     end else begin
       sym_out <= '0;
