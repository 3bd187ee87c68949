diff -ru a/tb/pnc_ring8_tb.sv b/tb/pnc_ring8_tb.sv
--- a/tb/pnc_ring8_tb.sv	2026-12-22 22:03:55.787174311 +0000
+++ b/tb/pnc_ring8_tb.sv	2026-12-22 22:19:23.824724723 +0000
@@ -36,7 +36,7 @@
   localparam logic [7:0] ADDR_FETCH = 8'h22;
   localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;
   localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h24;
-  localparam logic [31:0] BLOCK_ID = 32'h504E4301;
+  localparam logic [31:0] BLOCK_ID = 32'h504E4302;
 
   // Configuration registers, in readback order
   localparam int CONFIG_COUNT = 5 + UNIQUE;
@@ -190,7 +190,7 @@
       ADDR_DELAY: return 32'h0000_007F;
       ADDR_FRAC_DELAY: return 32'h0000_007F;
       ADDR_LOOP_GAIN: return 32'h001F_1F1F;
-      ADDR_LOCK: return 32'h00FF_FFFF;
+      ADDR_LOCK: return 32'h01FF_FFFF;
       ADDR_HISTORY: return 32'h0001_FFFF;
       default: begin
         if (address >= ADDR_COEF && address < ADDR_COEF + 8'(UNIQUE)) return 32'h0000_0FFF;
diff -ru a/tb/pnc_tb.sv b/tb/pnc_tb.sv
--- a/tb/pnc_tb.sv	2026-12-22 22:03:55.787435721 +0000
+++ b/tb/pnc_tb.sv	2026-12-22 22:28:28.469991596 +0000
@@ -53,10 +53,10 @@
   localparam logic [7:0] ADDR_FETCH = 8'h22;
   localparam logic [7:0] ADDR_FETCH_DATA_LO = 8'h23;
   localparam logic [7:0] ADDR_FETCH_DATA_HI = 8'h24;
-  localparam logic [31:0] BLOCK_ID = 32'h504E4301;
+  localparam logic [31:0] BLOCK_ID = 32'h504E4302;
 
   localparam int MAX_OPS = 8192;
-  localparam int MAX_LINES = 4096;
+  localparam int MAX_LINES = 8192;
   localparam int POLLS = 200;
   localparam int STATUS_READS = 20;
 
@@ -1124,7 +1124,22 @@
     end
   endtask
 
+  // The cases lie in tests/cases beside the folder of this file, so that a
+  // patched copy of the testbench reads the cases generated beside it.
+  function automatic string cases_folder(input string source);
+    int slashes;
+    slashes = 0;
+    for (int index = source.len() - 1; index >= 0; index--) begin
+      if (source[index] == "/") begin
+        slashes++;
+        if (slashes == 2) return {source.substr(0, index), "tests/cases/"};
+      end
+    end
+    return "tests/cases/";
+  endfunction
+
   initial begin : main
+    string cases;
     string ops_file;
     string own_file;
     for (int index = 0; index < 8; index++) begin
@@ -1139,14 +1154,16 @@
     for (int index = 0; index < 32; index++) stim_param[index] = '0;
     void'($value$plusargs("test=%s", test_name));
     void'($value$plusargs("seed=%d", gap_seed_override));
-    ops_file = {"tests/cases/", test_name, ".ops"};
-    own_file = {"tests/cases/", test_name, ".vec"};
+    cases = cases_folder(`__FILE__);
+    void'($value$plusargs("cases=%s", cases));
+    ops_file = {cases, test_name, ".ops"};
+    own_file = {cases, test_name, ".vec"};
     for (int index = 0; index < MAX_OPS; index++) ops[index] = '0;
     $readmemh(ops_file, ops);
     if (ops[0][127:120] != OP_HEADER) fail($sformatf("cannot read the run script %s", ops_file));
     main_lines = int'(ops[0][63:32]);
     own_lines = int'(ops[0][31:0]);
-    $readmemh("tests/cases/main.vec", main_vectors);
+    $readmemh({cases, "main.vec"}, main_vectors);
     if (own_lines != 0) $readmemh(own_file, own_vectors);
     $display("run %s: %s, clk period %0.6f ns, ring_clk period %0.3f ns", test_name, ops_file, clk_period, ring_period);
 
diff -ru a/tb/pnc_xcheck_tb.sv b/tb/pnc_xcheck_tb.sv
--- a/tb/pnc_xcheck_tb.sv	2026-12-22 22:03:55.787535298 +0000
+++ b/tb/pnc_xcheck_tb.sv	2026-12-22 22:19:21.549611404 +0000
@@ -6,7 +6,7 @@
   localparam real CLK_PERIOD = 0.888889;
   localparam real RING_PERIOD = 5.0;
   localparam logic [5:0] NODE = 6'd5;
-  localparam logic [31:0] BLOCK_ID = 32'h504E4301;
+  localparam logic [31:0] BLOCK_ID = 32'h504E4302;
 
   localparam logic [1:0] OP_WRITE = 2'd0;
   localparam logic [1:0] OP_READ = 2'd1;
diff -ru a/tests/cases/README.rst b/tests/cases/README.rst
--- a/tests/cases/README.rst	2026-12-22 22:03:55.789507940 +0000
+++ b/tests/cases/README.rst	2026-12-22 22:28:34.517775549 +0000
@@ -65,3 +65,13 @@
        a history trigger, and relock; then a threshold of 64 that the
        error keeps crossing, which must not trigger the armed recorder
        while LOCK.length is 0 and must at length 1
+   * - ``squelch``
+     - squelch on (LOCK[24]) through acquisition and a phase step of the
+       pilot at LOCK.length 64, then with a threshold of 64 that the error
+       keeps crossing; LOCK.length and squelch each applied at a step where
+       the change shows at once, and a LOCK write in the ring slot right
+       after an apply; lengths 4 and 1 with new streams; random gaps
+       through a loss of lock; a core reset in mid-traffic and one during
+       an apply, each with a fetch as it ends; a ring reset in mid-traffic
+       (the core keeps squelch until the next apply) and six during an
+       apply of squelch, each with reads as it ends
diff -ru a/tests/cases/gen_cases.py b/tests/cases/gen_cases.py
--- a/tests/cases/gen_cases.py	2026-12-22 22:03:55.789374220 +0000
+++ b/tests/cases/gen_cases.py	2026-12-22 22:28:58.723010006 +0000
@@ -9,6 +9,7 @@
 import copy
 import math
 import pathlib
+import re
 import sys
 
 ROOT = pathlib.Path(__file__).resolve().parents[2]
@@ -1031,6 +1032,283 @@
     return falls
 
 
+# output squelch
+
+SQUELCH = 1 << 24
+
+# ring resets after the ring edge that takes an apply: before the transfer
+# starts, in steps across the core's load, and after it. Multiples of the
+# ring period would meet a ring edge.
+SQUELCH_RESET_DELAYS_PS = (500, 6500, 7500, 8000, 8500, 11000)
+
+
+def squelch_stimulus(seed, jump_step=MASK32):
+    # the main stream's offset, noise and walk-off; the pilot steps by 45
+    # degrees at jump_step, and the start of the stream is a phase step too
+    return Stimulus(seed=seed, freq=53687, noise=5, walkoff=4,
+                    jump_step=jump_step, jump=0x20000000)
+
+
+class SquelchScript(Script):
+    """A run whose steps are also sorted by what squelch did to them.
+
+    Each step gives one letter: 0 for a word that is not valid, z for a
+    valid word that squelch zeroed, p for one that passed judged locked,
+    and u for one that passed judged not locked (squelch off).
+    """
+
+    def squelch_steps(self, count, flags=0):
+        model = self.model
+        kinds = []
+        for _ in range(count):
+            valid = model.status()["out_valid"]
+            locked = model._locked_delay[2]
+            squelch = model.config["squelch"]
+            sym_in = self.stimulus.next()
+            sym_out = model.step(sym_in)
+            self.vectors.add(sym_in, sym_out)
+            if not valid:
+                kinds.append("0")
+            elif squelch and not locked:
+                kinds.append("z")
+            else:
+                kinds.append("p" if locked else "u")
+        if count:
+            self.op(OP_RUN, flags, count)
+        return "".join(kinds)
+
+    def lookahead(self, condition, limit=400):
+        """Steps until condition(model) holds, found on a copy."""
+        model = copy.deepcopy(self.model)
+        stimulus = copy.deepcopy(self.stimulus)
+        for count in range(limit):
+            if condition(model):
+                return count
+            model.step(stimulus.next())
+        raise SystemExit("squelch: no step within %d meets the condition" % limit)
+
+    def set_lock(self, threshold, length, squelch=1):
+        self.write(ADDR_LOCK, threshold | length << 16 | squelch * SQUELCH)
+        self.apply()
+
+    def apply_then_lock(self, value):
+        """APPLY and a LOCK write in the next ring slot."""
+        start = self.model.read_register(ADDR_APPLY) >> 8
+        for address, data in ((ADDR_APPLY, 0), (ADDR_LOCK, value)):
+            self.op(OP_FLIT, 1 << 16 | OP_WRITE_FLIT << 14 | NODE_ID << 8 | address, data, 0)
+        self.op(OP_BURST)
+        self.model.apply()
+        self.model.write_register(ADDR_LOCK, value)
+        self.op(OP_WAIT_APPLY, 0, start + 1, start + 1)
+
+
+def need(condition, what):
+    if not condition:
+        raise SystemExit("squelch: " + what)
+
+
+def unlocked_next(model):
+    """The word of the next step is valid and judged not locked."""
+    return not model._locked_delay[2] and model.status()["out_valid"]
+
+
+def lost_and_regained(kinds):
+    return len(re.findall(r"(?=pz+p)", kinds))
+
+
+def build_squelch():
+    script = SquelchScript("squelch", own_vectors=True)
+    model = script.model
+    vectors = script.vectors
+    script.power_up()
+
+    # squelch on from the start at LOCK.length 64: words are zeroed until
+    # the loop locks, then at the pilot's phase step until it locks again
+    config = dict(MAIN_CONFIG)
+    config[ADDR_LOCK] = 1024 | 64 << 16 | SQUELCH
+    script.configure(config)
+    script.apply()
+    script.read(ADDR_LOCK)
+    script.stimulus_start(squelch_stimulus(1, 300))
+    script.expect(1, 0)
+    kinds = script.squelch_steps(300)
+    need(re.fullmatch(r"0+z+p+", kinds), "length 64: no acquisition under squelch")
+    kinds = script.squelch_steps(220)
+    need(lost_and_regained(kinds) >= 1, "length 64: lock is not lost and regained")
+    report = ["length 64 zeroes %d words" % kinds.count("z")]
+
+    # a threshold that the settled loop's error keeps crossing, so that
+    # lock is lost and regained within a few steps
+    script.set_lock(LOW_THRESHOLD, 1)
+    kinds = script.squelch_steps(150)
+    windows = lost_and_regained(kinds)
+    need(windows >= 5, "low threshold: lock is lost and regained only %d times" % windows)
+    report.append("the low threshold at length 1 zeroes %d runs of words, %d of one word"
+                  % (windows, len(re.findall(r"(?=pzp)", kinds))))
+
+    # length 4 applied with lock_cnt at 2 or 3: the words of the next three
+    # steps are judged with length 1, the fourth with length 4
+    script.squelch_steps(script.lookahead(
+        lambda m: m.status()["lock_count"] in (2, 3) and m.status()["out_valid"]))
+    script.set_lock(LOW_THRESHOLD, 4)
+    kinds = script.squelch_steps(120)
+    need(kinds[2:4] == "pz", "length 4 applied: steps 2 and 3 after the stamp give %s" % kinds[2:4])
+    need(lost_and_regained(kinds) >= 3, "length 4: lock is lost and regained only %d times"
+         % lost_and_regained(kinds))
+
+    # length 0 applied while not locked: squelch stops acting three steps on
+    script.squelch_steps(script.lookahead(
+        lambda m: not m._locked_delay[0] and m.status()["lock_count"] < 4
+        and m.status()["out_valid"]))
+    script.set_lock(LOW_THRESHOLD, 0)
+    falls = count_falls(script, 100)
+    kinds = script.squelch_steps(100)
+    need(kinds[2] == "z" and "z" not in kinds[3:], "length 0 applied: steps after the stamp give %s" % kinds[:8])
+    need(falls >= 3, "length 0: the lock counter falls only %d times" % falls)
+
+    # squelch applied off and on while a word is judged not locked: the
+    # word taken at the stamp's step is the first to see the change
+    script.set_lock(LOW_THRESHOLD, 4)
+    script.squelch_steps(script.lookahead(
+        lambda m: not m._locked_delay[2] and m.sym_out == 0 and m.status()["out_valid"]
+        and m.status()["steps"] > model.status()["steps"] + 4))
+    script.set_lock(LOW_THRESHOLD, 4, squelch=0)
+    kinds = script.squelch_steps(40)
+    need(kinds[0] == "u", "squelch off: the word at the stamp gives %s" % kinds[0])
+    script.squelch_steps(script.lookahead(unlocked_next))
+    script.set_lock(LOW_THRESHOLD, 4)
+    kinds = script.squelch_steps(40)
+    need(kinds[0] == "z", "squelch on: the word at the stamp gives %s" % kinds[0])
+
+    # squelch written in the ring slot right after an apply: that apply
+    # carries the old value, the next one the new
+    for value, old_kind, new_kind in ((LOW_THRESHOLD | 4 << 16, "z", "u"),
+                                      (LOW_THRESHOLD | 4 << 16 | SQUELCH, "u", "z")):
+        script.squelch_steps(script.lookahead(unlocked_next))
+        script.apply_then_lock(value)
+        script.read(ADDR_LOCK)
+        kinds = script.squelch_steps(30)
+        need(kinds[0] == old_kind, "apply before a LOCK write: the word at the stamp gives %s" % kinds[0])
+        script.squelch_steps(script.lookahead(unlocked_next))
+        script.apply()
+        kinds = script.squelch_steps(30)
+        need(kinds[0] == new_kind, "apply after a LOCK write: the word at the stamp gives %s" % kinds[0])
+
+    # lengths 4 and 1, each with a new stream whose start loses lock
+    for seed, length, jump_step in ((2, 4, 150), (3, 1, 330)):
+        script.set_lock(1024, length)
+        script.stimulus_start(squelch_stimulus(seed, jump_step))
+        kinds = script.squelch_steps(250)
+        need(lost_and_regained(kinds) >= 2, "length %d: lock is not lost and regained twice" % length)
+        report.append("length %d loses lock %d times" % (length, lost_and_regained(kinds)))
+
+    # random gaps in adv_en through the pilot's phase step; the outputs are
+    # those of the stream without gaps
+    script.set_lock(1024, 32)
+    script.op(OP_GAPS, 0, 0x1040, 0x5C1E)
+    kinds = script.squelch_steps(300, RUN_GAPS)
+    need(lost_and_regained(kinds) >= 1, "gaps: lock is not lost and regained")
+    report.append("the run with gaps zeroes %d words" % kinds.count("z"))
+
+    # core reset in mid-traffic while words are zeroed, and a fetch as it
+    # ends; the automatic apply brings squelch back from the shadow
+    script.stimulus_start(squelch_stimulus(5))
+    kinds = script.squelch_steps(60, RUN_KEEP_HIGH)
+    need(kinds.endswith("zz"), "core reset: the words before it are not zeroed")
+    model.core_reset()
+    script.op(OP_CORE_RESET, CR_MID_TRAFFIC | CR_FETCH | CR_ACCESS_AFTER,
+              model.read_register(ADDR_APPLY) >> 8)
+    script.fetch(2)
+    script.read(ADDR_LOCK)
+    script.stimulus_start(squelch_stimulus(6))
+    script.expect(1, len(vectors))
+    kinds = script.squelch_steps(200)
+    need(re.fullmatch(r"0+z+p+", kinds), "after the core reset: squelch does not act from the shadow")
+
+    # core reset while an apply crosses, with squelch off in the shadow
+    # alone; the core takes it from the automatic apply
+    script.op(OP_IDLE, 0, 40)
+    script.write(ADDR_LOCK, 1024 | 32 << 16)
+    script.write(ADDR_FRAC_DELAY, 20)
+    model.core_reset()
+    script.op(OP_CORE_RESET, CR_APPLY_IN_FLIGHT | CR_ACCESS_AFTER,
+              model.read_register(ADDR_APPLY) >> 8)
+    script.fetch(2)
+    script.fetch(1)
+    script.stimulus_start(squelch_stimulus(6, 200))
+    script.expect(1, len(vectors))
+    kinds = script.squelch_steps(120)
+    need("z" not in kinds and "u" in kinds, "after the core reset: squelch acts although the shadow is 0")
+
+    # ring reset in mid-traffic while words are zeroed: the shadow returns
+    # to 0 and the core keeps squelch until the next apply
+    script.set_lock(1024, 32)
+    script.stimulus_start(squelch_stimulus(7))
+    kinds = script.squelch_steps(250, RUN_BACKGROUND)
+    model.ring_reset()
+    script.op(OP_RING_RESET, RR_PROBE)
+    script.read(ADDR_LOCK)
+    script.read(ADDR_ID)
+    script.read(ADDR_APPLY, 0xFF00)
+    script.op(OP_WAIT_RUN)
+    need("z" in kinds[80:], "ring reset: no word zeroed after it")
+    script.configure({address: value for address, value in MAIN_CONFIG.items() if address != ADDR_LOCK})
+    script.apply()
+    script.stimulus_start(squelch_stimulus(8))
+    kinds = script.squelch_steps(100)
+    need("z" not in kinds and "u" in kinds, "apply after the ring reset: squelch still acts")
+
+    # ring resets while an apply that turns squelch on crosses, each after a
+    # core reset that starts from a known state
+    for delay_ps in SQUELCH_RESET_DELAYS_PS:
+        model.core_reset()
+        script.op(OP_CORE_RESET, 0, model.read_register(ADDR_APPLY) >> 8)
+        script.fetch(2)
+        script.stimulus_start(squelch_stimulus(9))
+        script.expect(1, len(vectors))
+        squelch_interrupted_apply(script, delay_ps, 120)
+
+    steps = sum(count for code, _, count, _ in script.ops if code == OP_RUN)
+    print("squelch: %s; %d steps" % (", ".join(report), steps))
+    return script
+
+
+def squelch_interrupted_apply(script, delay_ps, count):
+    """A ring reset delay_ps after the edge that takes an apply of squelch,
+    D and LOCK.length; the next count steps fit all of it or none of it."""
+    model = script.model
+    vectors = script.vectors
+    script.write(ADDR_DELAY, 40)
+    script.write(ADDR_LOCK, 1024 | 32 << 16 | SQUELCH)
+    running = model.config
+    sent = model.shadow
+    outcomes = {}
+    for name, taken in (("whole", sent), ("all but squelch", dict(sent, squelch=0)),
+                        ("squelch only", dict(running, squelch=1))):
+        other = copy.deepcopy(model)
+        other.set_shadow(**taken)
+        other.apply()
+        stimulus = copy.deepcopy(script.stimulus)
+        outcomes[name] = [other.step(stimulus.next()) for _ in range(count)]
+
+    model.ring_reset()
+    script.op(OP_RING_RESET, RR_APPLY_IN_FLIGHT | RR_PROBE, 0, delay_ps)
+    script.read(ADDR_DELAY)
+    script.read(ADDR_LOCK)
+    first = model.status()["steps"]
+    script.op(OP_ALT, 1, len(vectors) + count - first)
+    trace = script.steps(count, 0, vectors)
+    for (sym_in, _), sym_out in zip(trace, outcomes["whole"]):
+        vectors.add(sym_in, sym_out)
+
+    # the bench fails a run once the output has left both outcomes
+    dropped = [sym_out for _, sym_out in trace]
+    need(outcomes["whole"] != dropped, "in-flight apply: the two outcomes look alike")
+    for name in ("all but squelch", "squelch only"):
+        need(outcomes[name] != dropped and outcomes[name] != outcomes["whole"],
+             "in-flight apply: a partial apply (%s) would pass" % name)
+
+
 def write_file(path, text, check):
     if check:
         if not path.exists() or path.read_text() != text:
@@ -1059,6 +1337,7 @@
         build_rounding(),
         build_lock(main_vectors),
         build_scan(main_vectors),
+        build_squelch(),
     ]
 
     good = write_file(CASES / "main.vec", main_vectors.text(), args.check)
