diff -ru a/model/pnc_model.py b/model/pnc_model.py
--- a/model/pnc_model.py
+++ b/model/pnc_model.py
@@ -25,7 +25,7 @@
 ADDR_FETCH_DATA_LO = 0x23
 ADDR_FETCH_DATA_HI = 0x24
 
-BLOCK_ID = 0x504E4302
+BLOCK_ID = 0x504E4303
 
 # fetch kinds
 FETCH_HISTORY = 0
@@ -184,6 +184,11 @@
     * The interpolator takes f[23:8] as a signed number.
     * The APPLY status counts every transfer, the automatic one after a core
       reset included.
+
+    The loss-of-lock flag (bit 4 of a status fetch) is set by every step at
+    which ``locked`` falls, whatever trigger_on_loss says, and cleared by each
+    status fetch, which returns it as it stood before. A fetch that lands at
+    stamp s comes before step s, so a loss at step s sets the flag again.
     """
 
     def __init__(self, tone_taps=8, node_id=0):
@@ -332,6 +337,8 @@
     def _fetch(self, kind, address):
         not_frozen = kind == FETCH_HISTORY and not self._frozen
         word = 0 if not_frozen else self.fetch_word(kind, address)
+        if kind == FETCH_STATE:
+            self._lost = False
         self._fetch_status = (2 | not_frozen << 2 | kind << 8
                               | address << 16)
         self._fetch_data = word
@@ -431,6 +438,7 @@
         self._arm_stamp = 0
         self._trigger_stamp = 0
         self._apply_stamp = 0
+        self._lost = False
 
         self.apply()
 
@@ -614,6 +622,8 @@
         self._p = (in_phase, quadrature)
 
         self._steps = s + 1
+        if lost_lock:
+            self._lost = True
         if lost_lock and config["trigger_on_loss"]:
             self._trigger(self._steps)
         return self._sym_out
@@ -693,7 +703,7 @@
             locked = self._lock_count >= self._config["lock_length"]
             running = self._steps >= self.l_lf + 1
             return (locked | self._frozen << 1 | self._armed << 2
-                    | running << 3 | self._history_pointer << 16
+                    | running << 3 | self._lost << 4 | self._history_pointer << 16
                     | self._record_count << 32)
         if kind == FETCH_STEPS:
             return (self._steps & 0xFFFFFFFF) | self._apply_stamp << 32
@@ -712,7 +722,7 @@
         """Core state now, as a dict.
 
         Keys: steps, apply_stamp, trigger_stamp, arm_stamp, locked,
-        lock_count, squelch (as applied), running, armed, frozen, hp, rc,
+        lock_count, squelch (as applied), lost, running, armed, frozen, hp, rc,
         post_count, decimation_count, theta, freq, rate (24-bit words), phase_error,
         magnitude (None before PD3 is defined), read_valid and out_valid
         (valid bits of the delay read and of the word in M3).
@@ -728,6 +738,7 @@
             "locked": self._lock_count >= self._config["lock_length"],
             "lock_count": self._lock_count,
             "squelch": self._config["squelch"],
+            "lost": self._lost,
             "running": self._steps >= self.l_lf + 1,
             "armed": self._armed,
             "frozen": self._frozen,
diff -ru a/model/test_pnc_model.py b/model/test_pnc_model.py
--- a/model/test_pnc_model.py
+++ b/model/test_pnc_model.py
@@ -490,7 +490,7 @@
 
 def test_register_defaults_and_rules():
     model = PncModel(tone_taps=8, node_id=9)
-    assert model.read_register(ADDR_ID) == 0x504E4302
+    assert model.read_register(ADDR_ID) == 0x504E4303
     assert model.read_register(ADDR_NODE) == 9 | 8 << 8
     assert model.read_register(ADDR_DELAY) == 24
     assert model.read_register(ADDR_HISTORY) == 0x00008000
@@ -634,7 +634,7 @@
 
 def test_squelch_register_bit_and_id():
     model = fresh(8)
-    assert model.read_register(ADDR_ID) == 0x504E4302
+    assert model.read_register(ADDR_ID) == 0x504E4303
     assert model.read_register(ADDR_LOCK) == 0x00400400
     model.write_register(ADDR_LOCK, 0x01200300)
     assert model.read_register(ADDR_LOCK) == 0x01200300
@@ -824,3 +824,212 @@
              if check.model.history_known(address)]
     assert words == [(address, check.twin.history_word(address)) for address in range(256)
                      if check.twin.history_known(address)]
+
+
+# loss-of-lock flag
+
+def fetch_status_word(model):
+    """A ring fetch of kind 1, as the ring reads it back."""
+    model.write_register(ADDR_FETCH, 1)
+    assert model.read_register(ADDR_FETCH) == 2 | 1 << 8
+    return (model.read_register(ADDR_FETCH_DATA_HI) << 32
+            | model.read_register(ADDR_FETCH_DATA_LO))
+
+
+def lost_bit(word):
+    return word >> 4 & 1
+
+
+def locked_model(length=4, **fields):
+    """A model locked to a clean tone at LOCK.length `length`, with the flag
+    just read and cleared, and the rest of its tone."""
+    model = fresh(8, lock_length=length, **fields)
+    symbols = make_symbols(800, seed=31, freq_offset=1e-4, initial_phase=0.0)
+    model.run(symbols[:300])
+    assert model.status()["locked"]
+    fetch_status_word(model)
+    return model, symbols[300:]
+
+
+def spoil_next_error(model):
+    """Turns the phase error that the next step takes into a bad one (re not
+    positive), which the lock detector counts as out of lock."""
+    error, _, magnitude = model._pd3
+    model._pd3 = (error, False, magnitude)
+
+
+@pytest.mark.parametrize("trigger_on_loss", [0, 1])
+def test_lost_set_by_a_loss_whatever_trigger_on_loss(trigger_on_loss):
+    model, symbols = locked_model(4, trigger_on_loss=trigger_on_loss, post=8)
+    model.run(symbols[:50])
+    assert not model.status()["lost"]
+
+    # the bad error is seen before the step, but the flag waits for it
+    spoil_next_error(model)
+    assert model.status()["steps"] == 350
+    assert not model.status()["lost"] and model.status()["locked"]
+    model.step(symbols[50])
+    state = model.status()
+    assert state["lost"] and not state["locked"] and state["lock_count"] == 0
+    assert state["armed"] == (trigger_on_loss == 0)
+    if trigger_on_loss:
+        assert state["trigger_stamp"] == 351
+
+    # it stays set through relock, and the status word carries it
+    model.run(symbols[51:100])
+    assert model.status()["locked"] and model.status()["lost"]
+    word = fetch_status_word(model)
+    assert lost_bit(word) == 1 and word & 1 == 1
+
+
+def test_a_bad_error_while_not_locked_is_no_loss():
+    model, symbols = locked_model(4)
+    spoil_next_error(model)
+    model.step(symbols[0])
+    fetch_status_word(model)
+
+    # lock_cnt is 0 and 1 here, below the length of 4
+    spoil_next_error(model)
+    model.step(symbols[1])
+    model.step(symbols[2])
+    spoil_next_error(model)
+    model.step(symbols[3])
+    assert not model.status()["locked"] and not model.status()["lost"]
+    assert lost_bit(fetch_status_word(model)) == 0
+
+
+def test_no_loss_with_length_zero():
+    model, symbols = locked_model(0)
+    falls = 0
+    for index, word in enumerate(symbols[:200]):
+        if index % 10 == 5:
+            spoil_next_error(model)
+        before = model.status()["lock_count"]
+        model.step(word)
+        falls += bool(before) and not model.status()["lock_count"]
+        assert model.status()["locked"] and not model.status()["lost"]
+    assert falls == 20
+    assert lost_bit(fetch_status_word(model)) == 0
+
+    # the same fall at length 1 is a loss
+    model.set_shadow(lock_length=1)
+    model.apply()
+    spoil_next_error(model)
+    model.step(symbols[200])
+    assert lost_bit(fetch_status_word(model)) == 1
+
+
+def test_lost_cleared_by_a_status_fetch_alone():
+    model, symbols = locked_model(4)
+    spoil_next_error(model)
+    model.step(symbols[0])
+
+    # other kinds, status reads and observation leave the flag
+    for kind in (0, 2, 3, 4, 5, 6, 7):
+        model.write_register(ADDR_FETCH, kind | 3 << 8)
+    model.write_register(ADDR_HISTORY_CMD, 0)
+    model.apply()
+    assert lost_bit(model.fetch_word(1)) == 1
+    assert model.status()["lost"]
+
+    # the first status fetch returns it and clears it, the next reads 0
+    assert lost_bit(fetch_status_word(model)) == 1
+    assert lost_bit(fetch_status_word(model)) == 0
+    model.run(symbols[1:40])
+    assert lost_bit(fetch_status_word(model)) == 0
+
+    # the next loss sets it again
+    spoil_next_error(model)
+    model.step(symbols[40])
+    assert lost_bit(fetch_status_word(model)) == 1
+
+
+@pytest.mark.parametrize("set_before", [False, True])
+def test_loss_at_the_edge_of_the_copy_leaves_it_set(set_before):
+    # a fetch that lands at stamp s is copied at the edge of step s at the
+    # latest, so it returns the flag from before that step's loss
+    model, symbols = locked_model(4)
+    if set_before:
+        spoil_next_error(model)
+        model.step(symbols[0])
+        model.run(symbols[1:20])
+        assert model.status()["locked"]
+    else:
+        model.run(symbols[:20])
+    spoil_next_error(model)
+    word = fetch_status_word(model)
+    assert lost_bit(word) == int(set_before) and word & 1 == 1
+    model.step(symbols[20])
+    assert model.status()["lost"]
+    word = fetch_status_word(model)
+    assert lost_bit(word) == 1 and word & 1 == 0
+
+
+def test_fetch_in_a_gap_before_the_loss_step():
+    # a natural loss: a stream whose pilot turns by 45 degrees
+    model = fresh(8, lock_length=16)
+    symbols = phase_step_stream(800)
+    model.run(symbols[:390])
+    assert model.status()["locked"]
+    fetch_status_word(model)
+    for step in range(390, 600):
+        ahead = copy.deepcopy(model)
+        ahead.step(symbols[step])
+        if ahead.status()["lost"]:
+            break
+        model.step(symbols[step])
+    else:
+        pytest.fail("no loss of lock after the phase step")
+
+    # the error of the loss step is already in PD3; the gap's fetch sees
+    # locked and no loss, and the fetch after the step sees both change
+    assert step > 400
+    error, re_positive, _ = model._pd3
+    assert not (abs(error) < 1024 and re_positive)
+    word = fetch_status_word(model)
+    assert word & 1 == 1 and lost_bit(word) == 0
+    model.step(symbols[step])
+    word = fetch_status_word(model)
+    assert word & 1 == 0 and lost_bit(word) == 1
+
+
+def test_lost_cleared_by_a_core_reset():
+    model, symbols = locked_model(4)
+    spoil_next_error(model)
+    model.step(symbols[0])
+    assert model.status()["lost"]
+    model.core_reset()
+    assert not model.status()["lost"]
+    assert lost_bit(fetch_status_word(model)) == 0
+
+    # acquisition after the reset is no loss, until the lock falls
+    model.set_shadow(lock_length=4)
+    model.apply()
+    model.run(symbols[1:300])
+    assert model.status()["locked"]
+    assert lost_bit(fetch_status_word(model)) == 0
+    spoil_next_error(model)
+    model.step(symbols[300])
+    assert lost_bit(fetch_status_word(model)) == 1
+
+
+def test_ring_reset_drops_a_fetched_flag():
+    model, symbols = locked_model(4)
+    spoil_next_error(model)
+    model.step(symbols[0])
+
+    # a ring reset alone leaves the flag
+    model.ring_reset()
+    assert model.status()["lost"]
+
+    # a ring reset after the core has copied the word drops the word, and
+    # the copy has cleared the flag, so this loss is never reported
+    model.write_register(ADDR_FETCH, 1)
+    model.ring_reset()
+    assert model.read_register(ADDR_FETCH) == 0
+    assert model.read_register(ADDR_FETCH_DATA_LO) == 0
+    assert lost_bit(fetch_status_word(model)) == 0
+
+
+def test_id_of_the_release():
+    assert PncModel(tone_taps=16, node_id=3).read_register(ADDR_ID) == 0x504E4303
