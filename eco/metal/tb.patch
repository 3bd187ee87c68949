diff -ru a/tb/pnc_tb.sv b/tb/pnc_tb.sv
--- a/tb/pnc_tb.sv
+++ b/tb/pnc_tb.sv
@@ -31,6 +31,9 @@
   localparam logic [7:0] OP_WAIT_HCMD = 8'h39;
   localparam logic [7:0] OP_NO_JUMP = 8'h3A;
   localparam logic [7:0] OP_LOOP_FIGURE = 8'h3B;
+  localparam logic [7:0] OP_FETCH_ALT = 8'h3C;
+  localparam logic [7:0] OP_FETCH_STEP = 8'h3D;
+  localparam logic [7:0] OP_FETCH_OUTCOME = 8'h3E;
 
   localparam int RUN_KEEP_HIGH = 1;
   localparam int RUN_BACKGROUND = 2;
@@ -46,6 +49,10 @@
 
   localparam int RR_APPLY_IN_FLIGHT = 1;
   localparam int RR_PROBE = 2;
+  localparam int RR_FETCH_IN_FLIGHT = 4;
+
+  localparam int SWEEP_FIRST = 1;
+  localparam int SWEEP_LAST = 2;
 
   localparam logic [7:0] ADDR_ID = 8'h00;
   localparam logic [7:0] ADDR_APPLY = 8'h20;
@@ -53,7 +60,7 @@
   localparam logic [7:0] ADDR_FETCH = 8'h22;
   localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;
   localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h24;
-  localparam logic [31:0] BLOCK_ID = 32'h504E4302;
+  localparam logic [31:0] BLOCK_ID = 32'h504E4303;
 
   localparam int MAX_OPS = 8192;
   localparam int MAX_LINES = 8192;
@@ -718,6 +725,16 @@
   // configuration transfers and fetches
   logic [63:0] last_fetch = '0;
 
+  // Cases written by the model of releases 1.1 to 1.4 expect their ID and
+  // no loss-of-lock flag. With +mask_new_fields the ID read and bit 4 of a
+  // status word are left out of every compare.
+  bit          mask_new_fields = 1'b0;
+
+  function automatic logic [63:0] fetch_mask(input logic [31:0] status);
+    if (mask_new_fields && status[10:8] == 3'd1) return ~64'h10;
+    return '1;
+  endfunction
+
   task automatic wait_apply(input int low, input int high);
     logic [31:0] status;
     int          polls;
@@ -745,7 +762,8 @@
     end while (status[0] || !status[1]);
     ring_read(ADDR_FETCH_DATA_LO, low);
     ring_read(ADDR_FETCH_DATA_HI, high);
-    if (status !== expected_status || {high, low} !== expected_data) begin
+    if (status !== expected_status
+        || ({high, low} & fetch_mask(status)) !== (expected_data & fetch_mask(status))) begin
       fail($sformatf("%s at step %0d: status %08x data %016x, expected status %08x data %016x",
                      what, step, status, {high, low}, expected_status, expected_data));
     end
@@ -766,7 +784,8 @@
     end while (status[0] || !status[1]);
     ring_read(ADDR_FETCH_DATA_LO, low);
     ring_read(ADDR_FETCH_DATA_HI, high);
-    if ((status !== first && status !== second) || {high, low} !== expected_data) begin
+    if ((status !== first && status !== second)
+        || ({high, low} & fetch_mask(status)) !== (expected_data & fetch_mask(status))) begin
       fail($sformatf("%s: status %08x data %016x, expected status %08x or %08x with data %016x",
                      what, status, {high, low}, first, second, expected_data));
     end
@@ -777,6 +796,107 @@
     fetch_wait(expected_status, expected_data, $sformatf("fetch of kind %0d address %0d", request[2:0], request[15:8]));
   endtask
 
+  // Status fetch across a single step
+  //
+  // Every fetch of a sweep leaves at a ring edge of the same phase to clk, so
+  // the core copies its word a fixed number of core cycles later. The step
+  // is released a given number of cycles after that edge, so at small
+  // offsets it comes before the copy and at large ones after it. The word
+  // shows which, and the first offset at which the copy no longer follows
+  // the step puts the step on the copy's own edge.
+  logic [31:0] other_status = '0;
+  logic [63:0] other_word = '0;
+  bit          copied_before_step = 1'b1;
+  bit          sweep_after_seen = 1'b0;
+  bit          sweep_before_seen = 1'b0;
+  real         sweep_phase = 0.0;
+  realtime     clk_rise = 0.0;
+
+  always @(posedge clk) clk_rise = $realtime;
+
+  function automatic real clk_phase(input realtime moment);
+    real since;
+    since = moment - clk_rise;
+    return since - clk_period * $floor(since / clk_period);
+  endfunction
+
+  function automatic bit same_phase(input real first, input real second);
+    real apart;
+    apart = first > second ? first - second : second - first;
+    return apart < 0.002 || clk_period - apart < 0.002;
+  endfunction
+
+  task automatic fetch_across_step(input logic [23:0] request, input int offset, input logic [63:0] before_word);
+    int          tag;
+    int          tries;
+    bit          valid;
+    logic [47:0] flit;
+    logic [31:0] status;
+    logic [31:0] low;
+    logic [31:0] high;
+    int          polls;
+    realtime     sample;
+
+    // a flit pushed after ring_sync() is sampled one and a half ring periods
+    // after the falling edge that ring_sync() waited for
+    ring_sync();
+    sample = $realtime - 1.0 + 1.5 * ring_period;
+    if ((request[23:16] & SWEEP_FIRST) != 0) begin
+      sweep_phase = clk_phase(sample);
+      sweep_after_seen = 1'b0;
+      sweep_before_seen = 1'b0;
+    end
+    tries = 0;
+    while (!same_phase(clk_phase(sample), sweep_phase)) begin
+      tries++;
+      if (tries > 64) fail("no ring edge within 64 cycles has the phase to clk of the sweep's first fetch");
+      ring_sync();
+      sample = $realtime - 1.0 + 1.5 * ring_period;
+    end
+
+    ring_push(1'b1, {2'd0, node_id, ADDR_FETCH, 16'h0, request[15:8], 5'h0, request[2:0]}, 32'h0, 32'h0, 1'b0, tag);
+    @(ring_tick);
+    @(posedge ring_clk);
+    wait_core_cycles(offset);
+    run_steps(1, 0);
+    ring_wait(tag, valid, flit);
+    if (!valid) fail("the write of FETCH across a step got no response");
+
+    polls = 0;
+    do begin
+      ring_read(ADDR_FETCH, status);
+      polls++;
+      if (polls > POLLS) fail($sformatf("fetch across a step: FETCH status stays %08x, never ready", status));
+    end while (status[0] || !status[1]);
+    ring_read(ADDR_FETCH_DATA_LO, low);
+    ring_read(ADDR_FETCH_DATA_HI, high);
+    if (status !== other_status) begin
+      fail($sformatf("fetch across step %0d: status %08x, expected %08x", step - 1, status, other_status));
+    end
+    if ({high, low} === before_word) begin
+      copied_before_step = 1'b1;
+    end else if ({high, low} === other_word) begin
+      copied_before_step = 1'b0;
+    end else begin
+      fail($sformatf("fetch across step %0d at offset %0d: data %016x, expected %016x (copy at or before the step) or %016x (after it)",
+                     step - 1, offset, {high, low}, before_word, other_word));
+    end
+
+    if (copied_before_step) begin
+      if (sweep_after_seen && !sweep_before_seen) begin
+        $display("run %s: at offset %0d the step falls on the edge that copies the fetch", test_name, offset);
+      end
+      sweep_before_seen = 1'b1;
+    end else if (sweep_before_seen) begin
+      fail($sformatf("fetch across a step: the copy follows the step again at offset %0d", offset));
+    end else begin
+      sweep_after_seen = 1'b1;
+    end
+    if ((request[23:16] & SWEEP_LAST) != 0 && !(sweep_after_seen && sweep_before_seen)) begin
+      fail("the sweep never put the step on both sides of the fetch's copy, so no step met the copy's edge");
+    end
+  endtask
+
   task automatic history_wait(input logic [31:0] expected_status);
     logic [31:0] status;
     int          polls;
@@ -978,9 +1098,13 @@
     bit          valid;
     logic [47:0] flit;
 
-    if ((flags & RR_APPLY_IN_FLIGHT) != 0) begin
+    if ((flags & (RR_APPLY_IN_FLIGHT | RR_FETCH_IN_FLIGHT)) != 0) begin
       ring_sync();
-      ring_push(1'b1, {2'd0, node_id, ADDR_APPLY, 32'h0}, 32'h0, 32'h0, 1'b0, tag);
+      if ((flags & RR_APPLY_IN_FLIGHT) != 0) begin
+        ring_push(1'b1, {2'd0, node_id, ADDR_APPLY, 32'h0}, 32'h0, 32'h0, 1'b0, tag);
+      end else begin
+        ring_push(1'b1, {2'd0, node_id, ADDR_FETCH, 32'h1}, 32'h0, 32'h0, 1'b0, tag);
+      end
       @(ring_tick);
       @(posedge ring_clk);
       #(delay_ps / 1000.0);
@@ -1075,6 +1199,7 @@
         OP_WRITE: ring_write(a[7:0], b);
         OP_READ: begin
           ring_read(a[7:0], value);
+          if (mask_new_fields && a[7:0] == ADDR_ID) value = b;
           if ((value & c[31:0]) !== b) begin
             fail($sformatf("register %02x reads %08x, expected %08x under mask %08x", a[7:0], value, b, c[31:0]));
           end
@@ -1094,6 +1219,7 @@
           request.flit = {a[15:0], b};
           request.expect_data = c[31:0];
           request.mask = c[63:32];
+          if (mask_new_fields && is_ours(request) && request.flit[39:32] == ADDR_ID) request.mask = '0;
           request.expect_lost = 1'b0;
           request.tag = next_tag;
           result_done[next_tag % 1024] = 1'b0;
@@ -1119,6 +1245,12 @@
           if (loop_move < 0) fail("the phase step never moved the NCO phase");
           $display("FIGURE loop_delay %0d", loop_move + 1 - int'(b));
         end
+        OP_FETCH_ALT: begin
+          other_status = b;
+          other_word = c;
+        end
+        OP_FETCH_STEP: fetch_across_step(a, int'(b), c);
+        OP_FETCH_OUTCOME: fetch(a, b, copied_before_step ? c : other_word);
         default: fail($sformatf("unknown script operation %02x at line %0d", code, index));
       endcase
     end
@@ -1154,6 +1286,7 @@
     for (int index = 0; index < 32; index++) stim_param[index] = '0;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", gap_seed_override));
+    mask_new_fields = $test$plusargs("mask_new_fields");
     cases = cases_folder(`__FILE__);
     void'($value$plusargs("cases=%s", cases));
     ops_file = {cases, test_name, ".ops"};
diff -ru a/tb/pnc_ring8_tb.sv b/tb/pnc_ring8_tb.sv
--- a/tb/pnc_ring8_tb.sv
+++ b/tb/pnc_ring8_tb.sv
@@ -36,7 +36,7 @@
   localparam logic [7:0] ADDR_FETCH = 8'h22;
   localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;
   localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h24;
-  localparam logic [31:0] BLOCK_ID = 32'h504E4302;
+  localparam logic [31:0] BLOCK_ID = 32'h504E4303;
 
   // Configuration registers, in readback order
   localparam int CONFIG_COUNT = 5 + UNIQUE;
diff -ru a/tb/pnc_xcheck_tb.sv b/tb/pnc_xcheck_tb.sv
--- a/tb/pnc_xcheck_tb.sv
+++ b/tb/pnc_xcheck_tb.sv
@@ -6,7 +6,7 @@
   localparam real CLK_PERIOD = 0.888889;
   localparam real RING_PERIOD = 5.0;
   localparam logic [5:0] NODE = 6'd5;
-  localparam logic [31:0] BLOCK_ID = 32'h504E4302;
+  localparam logic [31:0] BLOCK_ID = 32'h504E4303;
 
   localparam logic [1:0] OP_WRITE = 2'd0;
   localparam logic [1:0] OP_READ = 2'd1;
diff -ru a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py
+++ b/tests/cases/gen_cases.py
@@ -56,6 +56,9 @@
 OP_WAIT_HCMD = 0x39
 OP_NO_JUMP = 0x3A
 OP_LOOP_FIGURE = 0x3B
+OP_FETCH_ALT = 0x3C
+OP_FETCH_STEP = 0x3D
+OP_FETCH_OUTCOME = 0x3E
 
 # stimulus parameters
 STIM_SEED = 0
@@ -91,6 +94,11 @@
 # ring reset flags
 RR_APPLY_IN_FLIGHT = 1
 RR_PROBE = 2
+RR_FETCH_IN_FLIGHT = 4
+
+# sweeps of a status fetch across a step
+SWEEP_FIRST = 1
+SWEEP_LAST = 2
 
 # FETCH status
 FETCH_REJECTED = 16
@@ -1309,6 +1317,276 @@
              "in-flight apply: a partial apply (%s) would pass" % name)
 
 
+# loss-of-lock flag
+
+LOST = 1 << 4
+
+# core cycles from the ring edge that takes a status fetch to the release of
+# a single step, a range that holds the edge at which the core copies the word
+LOST_SWEEP_OFFSETS = range(4, 16)
+
+# ring resets after the ring edge that takes a status fetch: one before the
+# request leaves the ring node, one after the core has copied the word and
+# before the ring node has taken it
+LOST_RESET_EARLY_PS = 500
+LOST_RESET_WINDOW_PS = 12500
+
+
+class LostScript(Script):
+    """A run with its own stream, whose status words are checked by name."""
+
+    def run(self, count, flags=0):
+        if count:
+            self.steps(count, flags, self.vectors)
+
+    def run_until(self, condition, limit=600):
+        """Runs up to the gap before the first step that meets
+        condition(state before, state after), found on a copy."""
+        model = copy.deepcopy(self.model)
+        stimulus = copy.deepcopy(self.stimulus)
+        for count in range(limit):
+            before = model.status()
+            model.step(stimulus.next())
+            if condition(before, model.status()):
+                self.run(count)
+                return
+        raise SystemExit("lost: no step within %d meets the condition" % limit)
+
+    def run_to_lock(self, length):
+        """Runs until lock_cnt reaches length, so that a loss can follow."""
+        self.run_until(lambda before, after: before["lock_count"] >= max(length, 1))
+
+    def set_lock(self, threshold, length):
+        self.write(ADDR_LOCK, threshold | length << 16)
+        self.apply()
+
+    def status_word(self):
+        """A status fetch, whose word it returns."""
+        self.fetch(1)
+        return self.model.read_register(ADDR_FETCH_DATA_HI) << 32 | self.model.read_register(ADDR_FETCH_DATA_LO)
+
+    def expect_lost(self, lost, what):
+        word = self.status_word()
+        need(bool(word & LOST) == lost, "lost: %s: status word %016x" % (what, word))
+        return word
+
+    def lose_lock(self, length):
+        """A loss of lock at the next step: a threshold of 0 takes every
+        error as out of lock."""
+        need(self.model.status()["lock_count"] >= max(length, 1), "lost: not locked before a loss")
+        self.set_lock(0, length)
+
+    def fetch_across_step(self, offset, flags):
+        """A status fetch with one step released offset core cycles after
+        the ring takes it. The word is that of a copy at or before the step,
+        or after it; the next status fetch then tells the flag after both."""
+        model = self.model
+        after = copy.deepcopy(model)
+        stimulus = copy.deepcopy(self.stimulus)
+        after.step(stimulus.next())
+        after.write_register(ADDR_FETCH, 1)
+        status = after.read_register(ADDR_FETCH)
+        after_word = after.read_register(ADDR_FETCH_DATA_HI) << 32 | after.read_register(ADDR_FETCH_DATA_LO)
+
+        model.write_register(ADDR_FETCH, 1)
+        before_word = model.read_register(ADDR_FETCH_DATA_HI) << 32 | model.read_register(ADDR_FETCH_DATA_LO)
+        need(model.read_register(ADDR_FETCH) == status, "lost: the fetch across a step gives two statuses")
+        need(before_word != after_word, "lost: the words before and after the step look alike")
+        self.op(OP_FETCH_ALT, 0, status, after_word)
+        self.op(OP_FETCH_STEP, 1 | flags << 16, offset, before_word)
+        sym_in = self.stimulus.next()
+        self.vectors.add(sym_in, model.step(sym_in))
+
+        after.write_register(ADDR_FETCH, 1)
+        after_next = after.read_register(ADDR_FETCH_DATA_HI) << 32 | after.read_register(ADDR_FETCH_DATA_LO)
+        model.write_register(ADDR_FETCH, 1)
+        before_next = model.read_register(ADDR_FETCH_DATA_HI) << 32 | model.read_register(ADDR_FETCH_DATA_LO)
+        need(before_next & LOST and not after_next & LOST and before_next == after_next | LOST,
+             "lost: a loss at the step is not reported exactly once")
+        self.op(OP_FETCH_ALT, 0, status, after_next)
+        self.op(OP_FETCH_OUTCOME, 1, status, before_next)
+
+
+def is_loss(before, after):
+    return before["locked"] and not after["locked"]
+
+
+def build_lost():
+    script = LostScript("lost", own_vectors=True)
+    model = script.model
+    script.power_up()
+    script.read(ADDR_ID)
+    script.configure(MAIN_CONFIG)
+    script.apply()
+    script.expect_lost(False, "after power-up")
+    script.stimulus_start(main_stimulus())
+    script.expect(1, 0)
+
+    # acquisition at LOCK.length 32 is no loss
+    for _ in range(3):
+        script.run(100)
+        script.expect_lost(False, "acquisition")
+    need(model.status()["locked"], "lost: no lock after 300 steps")
+
+    # the pilot's phase step ends the lock. The error of the loss step is
+    # seen through the gap before it, which must not set the flag.
+    script.run_until(is_loss, JUMP_STEP)
+    script.op(OP_IDLE, 0, 12)
+    word = script.expect_lost(False, "gap before the loss step")
+    need(word & 1, "lost: not locked in the gap before the loss step")
+    script.run(1)
+    for kind in (0, 2, 3, 4, 5, 6):
+        script.fetch(kind, 9)
+    word = script.expect_lost(True, "loss with trigger_on_loss 0")
+    need(not word & 1 and word & 4, "lost: the loss step is not the one expected")
+    script.expect_lost(False, "second status fetch")
+    loss_at = model.status()["steps"]
+
+    # trigger_on_loss 1: the same flag beside the trigger
+    script.write(ADDR_HISTORY, 20 << 8 | 1 << 16)
+    script.apply()
+    script.run_to_lock(32)
+    script.expect_lost(False, "relock")
+    script.lose_lock(32)
+    script.op(OP_IDLE, 0, 12)
+    script.expect_lost(False, "gap before a loss by threshold 0")
+    script.run(1)
+    script.fetch(3)
+
+    # a status fetch written while another fetch is busy is rejected, and
+    # leaves the flag
+    for kind in (2, 1):
+        script.op(OP_FLIT, 1 << 16 | OP_WRITE_FLIT << 14 | NODE_ID << 8 | ADDR_FETCH, kind, 0)
+    script.op(OP_BURST)
+    model.write_register(ADDR_FETCH, 2)
+    script.op(OP_WAIT_FETCH, 0, model.read_register(ADDR_FETCH) | FETCH_REJECTED,
+              model.read_register(ADDR_FETCH_DATA_HI) << 32 | model.read_register(ADDR_FETCH_DATA_LO))
+    script.expect_lost(True, "loss with trigger_on_loss 1")
+    need(not model.status()["armed"], "lost: trigger_on_loss did not trigger")
+    script.run(30)
+    need(model.status()["frozen"], "lost: the recorder did not freeze")
+    script.expect_lost(False, "after the trigger")
+
+    # every LOCK.length with one bit set, recording again and with
+    # trigger_on_loss 0; 32 was the pilot's phase step
+    script.write(ADDR_HISTORY, 0)
+    script.apply()
+    script.history_command(2)
+    for length in (1, 2, 4, 8, 16, 64, 128, 255):
+        script.set_lock(1024, length)
+        script.run_to_lock(length)
+        script.expect_lost(False, "length %d before the loss" % length)
+        script.lose_lock(length)
+        script.run(1)
+        script.expect_lost(True, "loss at length %d" % length)
+
+    # LOCK.length 0 counts as locked whatever the counter does: no loss
+    script.set_lock(LOW_THRESHOLD, 0)
+    falls = count_falls(script, 200)
+    need(falls >= 5, "lost: the lock counter falls only %d times at length 0" % falls)
+    for _ in range(2):
+        script.run(100)
+        script.expect_lost(False, "length 0")
+    script.set_lock(0, 0)
+    script.run(20)
+    script.expect_lost(False, "length 0 with a threshold of 0")
+
+    # a loss at the edge that copies a status fetch leaves the flag set,
+    # with the flag clear and then set before the fetch
+    script.set_lock(1024, 1)
+    script.run(4)
+    offsets = list(LOST_SWEEP_OFFSETS)
+    for set_before in (False, True):
+        for index, offset in enumerate(offsets):
+            if set_before:
+                script.lose_lock(1)
+                script.run(1)
+                script.set_lock(1024, 1)
+                script.run(3)
+            script.lose_lock(1)
+            flags = (SWEEP_FIRST if index == 0 else 0) | (SWEEP_LAST if index == len(offsets) - 1 else 0)
+            script.fetch_across_step(offset, flags)
+            script.set_lock(1024, 1)
+            script.run(3)
+
+    # the flag holds through gaps; losses in a run with gaps set it
+    script.set_lock(1024, 4)
+    script.run_to_lock(4)
+    script.lose_lock(4)
+    script.run(1)
+    script.set_lock(1024, 4)
+    script.op(OP_GAPS, 0, 0x1040, 0x7A11)
+    script.run(200, RUN_GAPS)
+    script.expect_lost(True, "gaps after a loss")
+    script.set_lock(LOW_THRESHOLD, 1)
+    losses = count_losses(script, 200)
+    need(losses >= 3, "lost: only %d losses in the run with gaps" % losses)
+    script.op(OP_GAPS, 0, 0x1040, 0x3C5A)
+    script.run(200, RUN_GAPS)
+    script.expect_lost(True, "losses in a run with gaps")
+
+    # a core reset clears the flag; acquisition after it is no loss. The
+    # shadow brings the core back at LOCK.length 32.
+    script.set_lock(1024, 4)
+    script.run_to_lock(4)
+    script.lose_lock(4)
+    script.run(1)
+    script.write(ADDR_LOCK, 1024 | 32 << 16)
+    script.run(20, RUN_KEEP_HIGH)
+    need(model.status()["lost"], "lost: the flag is not set before the core reset")
+    model.core_reset()
+    script.op(OP_CORE_RESET, CR_MID_TRAFFIC | CR_ACCESS_AFTER, model.read_register(ADDR_APPLY) >> 8)
+    script.fetch(2)
+    script.expect_lost(False, "after the core reset")
+    script.stimulus_start(main_stimulus())
+    script.expect(1, len(script.vectors))
+    for _ in range(3):
+        script.run(100)
+        script.expect_lost(False, "acquisition after the core reset")
+
+    # a ring reset before the request leaves the ring node keeps the flag
+    script.lose_lock(32)
+    script.run(1)
+    model.ring_reset()
+    script.op(OP_RING_RESET, RR_FETCH_IN_FLIGHT | RR_PROBE, 0, LOST_RESET_EARLY_PS)
+    script.read(ADDR_FETCH)
+    script.expect_lost(True, "ring reset before the copy")
+
+    # a ring reset after the core has copied the word and before the ring
+    # node takes it drops the word, and the copy has cleared the flag
+    script.configure(MAIN_CONFIG)
+    script.apply()
+    script.run_to_lock(32)
+    script.lose_lock(32)
+    script.run(1)
+    need(model.status()["lost"], "lost: the flag is not set before the ring reset")
+    model.write_register(ADDR_FETCH, 1)
+    model.ring_reset()
+    script.op(OP_RING_RESET, RR_FETCH_IN_FLIGHT | RR_PROBE, 0, LOST_RESET_WINDOW_PS)
+    script.read(ADDR_FETCH)
+    script.read(ADDR_FETCH_DATA_LO)
+    script.read(ADDR_ID)
+    script.expect_lost(False, "ring reset with the copied word in flight")
+
+    steps = len(script.vectors)
+    print("lost: loss of lock at step %d at the pilot's phase step; at length 0 the lock "
+          "counter falls %d times in 200 steps and sets nothing; %d fetches across a loss "
+          "step; %d steps" % (loss_at, falls, 2 * len(offsets), steps))
+    return script
+
+
+def count_losses(script, count):
+    """Losses of lock in the next steps."""
+    model = copy.deepcopy(script.model)
+    stimulus = copy.deepcopy(script.stimulus)
+    losses = 0
+    for _ in range(count):
+        before = model.status()
+        model.step(stimulus.next())
+        losses += is_loss(before, model.status())
+    return losses
+
+
 def write_file(path, text, check):
     if check:
         if not path.exists() or path.read_text() != text:
@@ -1338,6 +1616,7 @@
         build_lock(main_vectors),
         build_scan(main_vectors),
         build_squelch(),
+        build_lost(),
     ]
 
     good = write_file(CASES / "main.vec", main_vectors.text(), args.check)
diff -ru a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -75,3 +75,17 @@
        an apply, each with a fetch as it ends; a ring reset in mid-traffic
        (the core keeps squelch until the next apply) and six during an
        apply of squelch, each with reads as it ends
+   * - ``lost``
+     - the loss-of-lock flag (bit 4 of the status word): none in
+       acquisition; a status fetch in a gap of several cycles before the
+       loss step at the pilot's phase step (flag 0 with ``locked`` 1, then
+       1), fetches of the other kinds, which leave it, and read-clear; a
+       loss with trigger_on_loss 1, and a status fetch rejected while
+       another is busy, which leaves the flag; a loss at every LOCK.length with one
+       bit set and at 255, and none at length 0; two sweeps of a status
+       fetch across a loss step, with the flag clear and set before, one of
+       whose steps falls on the edge that copies the word; the flag through
+       random gaps; a core reset with the flag set; ring resets with a
+       status fetch in flight, before the request leaves the ring node
+       (the flag stays) and after the core has copied the word (the word
+       and the flag are dropped); the ID
