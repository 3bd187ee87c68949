diff -ru a/model/pnc_model.py b/model/pnc_model.py
--- a/model/pnc_model.py	2026-12-22 22:03:55.785956195 +0000
+++ b/model/pnc_model.py	2026-12-22 22:33:22.061186860 +0000
@@ -25,7 +25,7 @@
 ADDR_FETCH_DATA_LO = 0x23
 ADDR_FETCH_DATA_HI = 0x24
 
-BLOCK_ID = 0x504E4301
+BLOCK_ID = 0x504E4302
 
 # fetch kinds
 FETCH_HISTORY = 0
@@ -150,6 +150,7 @@
         "k3": 16,
         "lock_threshold": 1024,
         "lock_length": 64,
+        "squelch": 0,
         "decimation": 0,
         "post": 128,
         "trigger_on_loss": 0,
@@ -250,7 +251,7 @@
                 self._shadow[name] = value & 0xFFFF
             elif name in ("lock_length", "decimation", "post"):
                 self._shadow[name] = value & 0xFF
-            elif name == "trigger_on_loss":
+            elif name in ("trigger_on_loss", "squelch"):
                 self._shadow[name] = value & 1
             else:
                 raise KeyError(name)
@@ -278,7 +279,8 @@
         elif address == ADDR_LOOP_GAIN:
             self.set_shadow(k1=value, k2=value >> 8, k3=value >> 16)
         elif address == ADDR_LOCK:
-            self.set_shadow(lock_threshold=value, lock_length=value >> 16)
+            self.set_shadow(lock_threshold=value, lock_length=value >> 16,
+                            squelch=value >> 24)
         elif address == ADDR_HISTORY:
             self.set_shadow(decimation=value, post=value >> 8,
                             trigger_on_loss=value >> 16)
@@ -308,7 +310,8 @@
         if address == ADDR_LOOP_GAIN:
             return shadow["k1"] | shadow["k2"] << 8 | shadow["k3"] << 16
         if address == ADDR_LOCK:
-            return shadow["lock_threshold"] | shadow["lock_length"] << 16
+            return (shadow["lock_threshold"] | shadow["lock_length"] << 16
+                    | shadow["squelch"] << 24)
         if address == ADDR_HISTORY:
             return (shadow["decimation"] | shadow["post"] << 8
                     | shadow["trigger_on_loss"] << 16)
@@ -416,6 +419,7 @@
         self._freq = 0
         self._rate = 0
         self._lock_count = 0
+        self._locked_delay = (False, False, False)
 
         # history control; the reset arms the recorder
         self._armed = True
@@ -446,8 +450,9 @@
         loop_open = s < self.l_lf
         acc_run = s >= self.l_lf + 1
 
-        # output port O
-        if self._m3_valid:
+        # output port O; squelch judges the word by L(s - 3)
+        squelched = config["squelch"] and not self._locked_delay[2]
+        if self._m3_valid and not squelched:
             if self._m3 is None:
                 raise UnknownValueError(
                     "unknown word reaches sym_out at step %d" % s)
@@ -455,6 +460,10 @@
         else:
             self._sym_out = 0
 
+        # locked as the lock detector sees it for this step, carried three steps
+        locked = self._lock_count >= config["lock_length"]
+        self._locked_delay = (locked,) + self._locked_delay[:2]
+
         # derotators M3, M2, M1
         self._m3 = None if self._m2 is None else rnd_sat127(self._m2)
         self._m3_valid = self._m2_valid
@@ -703,8 +712,8 @@
         """Core state now, as a dict.
 
         Keys: steps, apply_stamp, trigger_stamp, arm_stamp, locked,
-        lock_count, running, armed, frozen, hp, rc, post_count,
-        decimation_count, theta, freq, rate (24-bit words), phase_error,
+        lock_count, squelch (as applied), running, armed, frozen, hp, rc,
+        post_count, decimation_count, theta, freq, rate (24-bit words), phase_error,
         magnitude (None before PD3 is defined), read_valid and out_valid
         (valid bits of the delay read and of the word in M3).
         """
@@ -718,6 +727,7 @@
             "arm_stamp": self._arm_stamp,
             "locked": self._lock_count >= self._config["lock_length"],
             "lock_count": self._lock_count,
+            "squelch": self._config["squelch"],
             "running": self._steps >= self.l_lf + 1,
             "armed": self._armed,
             "frozen": self._frozen,
diff -ru a/model/test_pnc_model.py b/model/test_pnc_model.py
--- a/model/test_pnc_model.py	2026-12-22 22:03:55.786205893 +0000
+++ b/model/test_pnc_model.py	2026-12-22 22:23:18.404954167 +0000
@@ -490,7 +490,7 @@
 
 def test_register_defaults_and_rules():
     model = PncModel(tone_taps=8, node_id=9)
-    assert model.read_register(ADDR_ID) == 0x504E4301
+    assert model.read_register(ADDR_ID) == 0x504E4302
     assert model.read_register(ADDR_NODE) == 9 | 8 << 8
     assert model.read_register(ADDR_DELAY) == 24
     assert model.read_register(ADDR_HISTORY) == 0x00008000
@@ -500,6 +500,9 @@
 
     model.write_register(ADDR_DELAY, 5)
     assert model.read_register(ADDR_DELAY) == 16
+    model.write_register(ADDR_LOCK, 0xFFFFFFFF)
+    assert model.read_register(ADDR_LOCK) == 0x01FFFFFF
+    model.write_register(ADDR_LOCK, 0x00400400)
     model.write_register(ADDR_COEF + 4, 77)
     assert model.read_register(ADDR_COEF + 4) == 0
     model.write_register(ADDR_COEF + 1, -3)
@@ -561,3 +564,263 @@
     assert delay_for_walkoff(2.25) == (27, 96)
     with pytest.raises(ValueError):
         delay_for_walkoff(-9.5)
+
+
+# output squelch
+
+def phase_step_stream(steps=800, at=400):
+    """A tone that the default loop locks to, stepped by 45 degrees at `at`."""
+    before = make_symbols(steps, seed=21, freq_offset=1e-4, initial_phase=0.0)
+    after = make_symbols(steps, seed=21, freq_offset=1e-4, initial_phase=0.125)
+    return before[:at] + after[at:]
+
+
+class SquelchCheck:
+    """A model with squelch on and a twin with it off, stepped together.
+
+    Every output is checked against the squelch rule, with L(k) worked out
+    here from the lock counter before step k and the length in force at
+    step k, and taken as 0 before step 0.
+    """
+
+    def __init__(self, length, **fields):
+        self.model = fresh(8, lock_length=length, squelch=1, **fields)
+        self.twin = fresh(8, lock_length=length, squelch=0, **fields)
+        self.judged = {}
+
+    def both(self, action):
+        """Calls action(model) on both, and returns the model's result."""
+        action(self.twin)
+        return action(self.model)
+
+    def core_reset(self):
+        self.both(lambda model: model.core_reset())
+        self.judged = {}
+
+    def run(self, symbols, hook=None):
+        """Returns the outputs and, by step, whether squelch zeroed a valid word."""
+        model = self.model
+        outputs = []
+        zeroed = []
+        for word in symbols:
+            if hook is not None:
+                self.both(hook)
+            state = model.status()
+            k = state["steps"]
+            self.judged[k] = state["lock_count"] >= model.config["lock_length"]
+            squelch = model.config["squelch"]
+            out = model.step(word)
+            plain = self.twin.step(word)
+            assert self.twin.status()["lock_count"] == model.status()["lock_count"]
+            cut = bool(squelch) and not self.judged.get(k - 3, False)
+            assert out == (0 if cut else plain), "step %d" % k
+            outputs.append(out)
+            zeroed.append(cut and plain != 0)
+        return outputs, zeroed
+
+
+def runs_of(flags):
+    """(start, length) of each run of true flags."""
+    runs = []
+    start = None
+    for index, flag in enumerate(flags + [False]):
+        if flag and start is None:
+            start = index
+        if not flag and start is not None:
+            runs.append((start, index - start))
+            start = None
+    return runs
+
+
+def test_squelch_register_bit_and_id():
+    model = fresh(8)
+    assert model.read_register(ADDR_ID) == 0x504E4302
+    assert model.read_register(ADDR_LOCK) == 0x00400400
+    model.write_register(ADDR_LOCK, 0x01200300)
+    assert model.read_register(ADDR_LOCK) == 0x01200300
+    assert model.shadow["squelch"] == 1
+    assert model.config["squelch"] == 0
+    model.write_register(ADDR_APPLY, 0)
+    assert model.config["squelch"] == 1
+    assert model.config["lock_length"] == 0x20
+    assert model.config["lock_threshold"] == 0x300
+
+    # bits 31:25 are not stored
+    model.write_register(ADDR_LOCK, 0xFE400400)
+    assert model.read_register(ADDR_LOCK) == 0x00400400
+
+
+@pytest.mark.parametrize("length", [0, 1, 4, 64])
+def test_squelch_through_loss_and_relock(length):
+    check = SquelchCheck(length)
+    outputs, zeroed = check.run(phase_step_stream())
+    if length == 0:
+        assert not any(zeroed)
+        return
+
+    # zeroed from the first valid word while acquiring, lost after the
+    # phase step, and passed again to the end once relocked
+    runs = runs_of(zeroed)
+    assert len(runs) >= 2
+    assert runs[0][0] == 24 + 6
+    first_pass = runs[0][0] + runs[0][1]
+    assert outputs[first_pass] != 0
+    assert any(start > 400 for start, _ in runs)
+    last_start, last_length = runs[-1]
+    assert last_start + last_length < 780
+    assert all(value != 0 for value in outputs[last_start + last_length:])
+
+
+@pytest.mark.parametrize("length", [1, 4, 64])
+def test_single_bad_error_zeroes_from_four_steps_on(length):
+    # re_pos forced low for one step clears lock_cnt at that step and leaves
+    # the loop alone
+    bad_step = 500
+    check = SquelchCheck(length)
+
+    def hook(model):
+        if model.status()["steps"] == bad_step:
+            error, _, magnitude = model._pd3
+            model._pd3 = (error, False, magnitude)
+
+    symbols = make_symbols(700, seed=21, freq_offset=1e-4, initial_phase=0.0)
+    outputs, zeroed = check.run(symbols, hook)
+    assert runs_of(zeroed[300:]) == [(bad_step + 4 - 300, length)]
+
+    # lock_cnt reaches the length again at step k' = bad_step + length
+    regained = bad_step + length
+    assert outputs[bad_step + 3] != 0
+    assert outputs[regained + 3] == 0
+    assert outputs[regained + 4] != 0
+
+
+def test_lock_length_applied_acts_three_steps_on():
+    check = SquelchCheck(1)
+    symbols = make_symbols(700, seed=21, freq_offset=1e-4, initial_phase=0.0)
+    check.run(symbols[:200])
+    assert 64 <= check.model.status()["lock_count"] < 200
+
+    # length above the count from stamp 200: L(k) is 0 from k = 200, so the
+    # words of steps 200 to 202 still pass and the one of step 203 is zeroed
+    check.both(lambda model: model.set_shadow(lock_length=255))
+    assert check.both(lambda model: model.apply()) == 200
+    outputs, zeroed = check.run(symbols[200:210])
+    assert zeroed == [False] * 3 + [True] * 7
+
+    # length 0 from stamp 210: L(k) is 1 from k = 210, and words pass
+    # again from step 213
+    check.both(lambda model: model.set_shadow(lock_length=0))
+    check.both(lambda model: model.apply())
+    outputs, zeroed = check.run(symbols[210:220])
+    assert zeroed == [True] * 3 + [False] * 7
+
+
+def test_squelch_applied_on_and_off_mid_stream():
+    check = SquelchCheck(255)
+    model = check.model
+    symbols = make_symbols(400, seed=21, freq_offset=1e-4, initial_phase=0.0)
+    outputs, zeroed = check.run(symbols[:100])
+    assert outputs[30:] == [0] * 70 and all(zeroed[30:])
+
+    # squelch off with stamp 100 passes the word of step 100
+    model.set_shadow(squelch=0)
+    assert model.apply() == 100
+    assert model.status()["squelch"] == 0
+    outputs, zeroed = check.run(symbols[100:200])
+    assert all(value != 0 for value in outputs)
+
+    # on again with stamp 200 zeroes the word of step 200
+    model.set_shadow(squelch=1)
+    assert model.apply() == 200
+    outputs, zeroed = check.run(symbols[200:220])
+    assert all(zeroed) and outputs == [0] * 20
+
+
+def test_squelch_written_after_an_apply_waits_for_the_next():
+    check = SquelchCheck(255)
+    model = check.model
+    symbols = make_symbols(200, seed=21, freq_offset=1e-4, initial_phase=0.0)
+    model.write_register(ADDR_LOCK, 0x00FF0400)
+    model.write_register(ADDR_APPLY, 0)
+    check.run(symbols[:60])
+    model.write_register(ADDR_APPLY, 0)
+    model.write_register(ADDR_LOCK, 0x01FF0400)
+    assert model.config["squelch"] == 0
+    outputs, _ = check.run(symbols[60:80])
+    assert all(value != 0 for value in outputs)
+    model.write_register(ADDR_APPLY, 0)
+    outputs, zeroed = check.run(symbols[80:100])
+    assert outputs == [0] * 20 and all(zeroed)
+
+
+def test_squelch_stall_identity():
+    # status reads, fetches and applies of unchanged shadows between steps
+    # leave the squelched stream as it is
+    symbols = phase_step_stream(700)
+    reference = fresh(8, lock_length=4, squelch=1).run(symbols)
+    assert 30 < reference.count(0) < 400
+
+    model = fresh(8, lock_length=4, squelch=1)
+    outputs = []
+    for index, word in enumerate(symbols):
+        if index % 5 == 2:
+            model.status()
+            model.write_register(ADDR_FETCH, 1)
+            model.write_register(ADDR_APPLY, 0)
+        outputs.append(model.step(word))
+    assert outputs == reference
+
+
+def test_squelch_after_ring_reset():
+    # the shadow returns to 0 and the core keeps squelch until the next apply
+    check = SquelchCheck(64)
+    model = check.model
+    symbols = phase_step_stream(800)
+    check.run(symbols[:400])
+    check.both(lambda model: model.ring_reset())
+    assert model.read_register(ADDR_LOCK) == 0x00400400
+    assert model.shadow["squelch"] == 0 and model.config["squelch"] == 1
+    outputs, zeroed = check.run(symbols[400:500])
+    assert any(zeroed)
+
+    check.both(lambda model: model.apply())
+    assert model.status()["squelch"] == 0
+    outputs, zeroed = check.run(symbols[500:800])
+    assert not any(zeroed)
+    assert outputs[:60] != [0] * 60
+
+
+def test_squelch_after_core_reset():
+    # the core's squelch and the carried locked return to their reset
+    # values; the automatic apply brings squelch back from the shadow
+    check = SquelchCheck(4)
+    model = check.model
+    symbols = phase_step_stream(800)
+    check.run(symbols[:300])
+    assert model._locked_delay == (True, True, True)
+    check.core_reset()
+    assert model._locked_delay == (False, False, False)
+    assert model.status()["squelch"] == 1
+    outputs, zeroed = check.run(symbols)
+    assert outputs[:30] == [0] * 30
+    assert runs_of(zeroed)[0][0] == 30 and outputs[-1] != 0
+
+    # after a ring reset the shadow is 0, and a core reset loads that
+    model.ring_reset()
+    model.core_reset()
+    assert model.status()["squelch"] == 0
+    assert model._locked_delay == (False, False, False)
+
+
+def test_squelch_leaves_the_rest_as_released():
+    # the loop, the lock detector and the history are those of a run
+    # without squelch
+    check = SquelchCheck(64, trigger_on_loss=1, post=20)
+    check.run(phase_step_stream(800))
+    plain = {key: value for key, value in check.twin.status().items() if key != "squelch"}
+    squelched = {key: value for key, value in check.model.status().items() if key != "squelch"}
+    assert squelched == plain and plain["frozen"]
+    words = [(address, check.model.history_word(address)) for address in range(256)
+             if check.model.history_known(address)]
+    assert words == [(address, check.twin.history_word(address)) for address in range(256)
+                     if check.twin.history_known(address)]
