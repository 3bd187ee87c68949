"""Hand-worked checks of the reference model."""

import copy
import math

import numpy as np
import pytest

from .pnc_model import (
    ADDR_APPLY, ADDR_COEF, ADDR_DELAY, ADDR_FETCH, ADDR_FETCH_DATA_HI,
    ADDR_FETCH_DATA_LO, ADDR_HISTORY, ADDR_HISTORY_CMD, ADDR_ID, ADDR_LOCK,
    ADDR_LOOP_GAIN, ADDR_NODE, COS_TABLE, SIN_TABLE, PncModel,
    UnknownValueError, delay_for_walkoff, make_symbols, pack_symbols, rnd,
    rnd_sat127, round_away, sat127, unpack_symbols, wrap)


def constant_vector(in_phase, quadrature):
    return pack_symbols([in_phase] * 16, [quadrature] * 16)


def fresh(tone_taps=8, **fields):
    model = PncModel(tone_taps=tone_taps)
    if fields:
        model.set_shadow(**fields)
        model.apply()
    return model


# rounding and saturation

def test_rnd_ties_away_from_zero():
    assert rnd(64) == 1
    assert rnd(-64) == -1
    assert rnd(63) == 0
    assert rnd(-63) == 0
    assert rnd(191) == 1
    assert rnd(192) == 2
    assert rnd(-192) == -2
    assert rnd(0) == 0


def test_sat127_clips_both_ends():
    # 127 * 127 + 127 * 127 = 32258, 32258 + 64 = 32322, / 128 = 252.5
    assert sat127(rnd(32258)) == 127
    # -128 * 127 = -16256 is exactly -127
    assert sat127(rnd(-16256)) == -127
    # -128 * 127 - 128 * 127 = -32512 gives -254, clipped
    assert sat127(rnd(-32512)) == -127
    assert sat127(rnd(-16384)) == -127


def test_vector_rounding_matches_scalar():
    values = np.arange(-(1 << 16), 1 << 16)
    expected = np.array([sat127(rnd(int(v))) for v in values])
    assert np.array_equal(rnd_sat127(values), expected)


def test_round_away():
    assert round_away(0.5) == 1
    assert round_away(-0.5) == -1
    assert round_away(2.5) == 3
    assert round_away(-1.49) == -1


# sine/cosine table

def test_table_quadrant_points():
    assert (COS_TABLE[0], SIN_TABLE[0]) == (127, 0)
    assert (COS_TABLE[256], SIN_TABLE[256]) == (0, 127)
    assert (COS_TABLE[512], SIN_TABLE[512]) == (-127, 0)
    assert (COS_TABLE[768], SIN_TABLE[768]) == (0, -127)


def test_table_odd_indices():
    # 127 cos(2 pi / 1024) = 126.998, 127 sin(2 pi / 1024) = 0.779
    assert (COS_TABLE[1], SIN_TABLE[1]) == (127, 1)
    # 127 cos(2 pi 85 / 1024) = 110.115, 127 sin(2 pi 85 / 1024) = 63.275
    assert (COS_TABLE[85], SIN_TABLE[85]) == (110, 63)
    assert (COS_TABLE[683], SIN_TABLE[683]) == (-63, -110)
    assert (COS_TABLE[1023], SIN_TABLE[1023]) == (127, -1)


def test_table_from_quarter_matches_formula():
    for index in range(1024):
        angle = 2.0 * math.pi * index / 1024.0
        assert COS_TABLE[index] == round_away(127.0 * math.cos(angle))
        assert SIN_TABLE[index] == round_away(127.0 * math.sin(angle))

        # no entry is close enough to a tie for float error to matter
        for value in (127.0 * math.cos(angle), 127.0 * math.sin(angle)):
            assert abs(abs(value) % 1.0 - 0.5) > 1e-6


# input stage and filter

def run_constant(model, word, steps):
    for _ in range(steps):
        model.step(word)


def filter_output(model):
    return model._f4


def test_filter_dc_gain_default_coefficients():
    # T = 8: eight taps of 128, t = 16 x, y = (1024 t + 32) >>> 6 = 16 t
    model = fresh(8)
    run_constant(model, constant_vector(5, -3), 40)
    assert filter_output(model) == (16 * 80, 16 * -48)

    # T = 6: six taps of 170 (sum 1020), ties of half an LSB round up
    # (1020 * 80 + 32) >>> 6 = floor(1275.5), (1020 * -48 + 32) >>> 6 = floor(-764.5)
    model = fresh(6)
    run_constant(model, constant_vector(5, -3), 40)
    assert filter_output(model) == (1275, -765)


@pytest.mark.parametrize("tone_taps, expected", [
    (8, -32768),   # (8 * 128 * -2048 + 32) >>> 6 = floor(-32767.5)
    (16, -32768),  # sixteen taps of 64, with g_1 in use
    (5, -32640),   # (5 * 204 * -2048 + 32) >>> 6 = floor(-32639.5)
])
def test_sum_tree_exact_on_all_minus_128(tone_taps, expected):
    model = fresh(tone_taps)
    run_constant(model, constant_vector(-128, -128), 45)
    assert model._s2 == (-2048, -2048)
    assert model._s1[0].tolist() == [-512] * 4
    assert filter_output(model) == (expected, expected)


def test_sum_tree_on_all_plus_127():
    model = fresh(8)
    run_constant(model, constant_vector(127, 127), 40)
    assert model._s2 == (2032, 2032)
    assert filter_output(model) == (32512, 32512)


@pytest.mark.parametrize("tone_taps", [4, 5, 8, 9, 16])
def test_filter_stage_count(tone_taps):
    # t_n enters S2 after step n + 2, and F4 holds it as newest tap after
    # step n + N_pad + 7; with a step at n the output moves there first
    model = fresh(tone_taps)
    n_pad = 14 - tone_taps // 2
    zero = constant_vector(0, 0)
    run_constant(model, zero, 60)
    reference = filter_output(model)
    model.step(constant_vector(8, 0))
    for step in range(1, 40):
        model.step(zero)
        if filter_output(model) != reference:
            break
    assert step == n_pad + 7


# loop start

@pytest.mark.parametrize("tone_taps", [4, 5, 8, 11, 16])
def test_loop_start_is_first_defined_error(tone_taps):
    model = fresh(tone_taps)
    n_pad = 14 - tone_taps // 2
    l_lf = n_pad + tone_taps + 11
    assert model.l_lf == l_lf
    symbols = make_symbols(l_lf + 2, seed=tone_taps, freq_offset=1e-4)
    for step, word in enumerate(symbols):
        model.step(word)
        defined = model.status()["phase_error"] is not None
        assert defined == (step >= l_lf - 1)
    assert model.status()["running"]


def test_early_loop_start_is_caught():
    model = fresh(8)
    model.l_lf -= 1
    with pytest.raises(UnknownValueError):
        model.run(make_symbols(40, seed=1))


# latency and loop delay

def impulse_vector():
    # the Q sums cancel and I is positive, so the NCO stays at phase 0
    in_phase = [8 * lane + 1 for lane in range(16)]
    quadrature = [(3 * (lane // 2) + 2) * (1 if lane % 2 == 0 else -1)
                  for lane in range(16)]
    return pack_symbols(in_phase, quadrature), in_phase, quadrature


@pytest.mark.parametrize("written, delay", [(24, 24), (16, 16), (127, 127),
                                            (5, 16)])
def test_latency_by_impulse(written, delay):
    model = PncModel(tone_taps=8)
    model.write_register(ADDR_DELAY, written)
    model.write_register(ADDR_APPLY, 0)
    assert model.config["delay"] == delay

    word, in_phase, quadrature = impulse_vector()
    start = 300
    outputs = model.run([0] * start + [word] + [0] * (delay + 20))
    hits = [index for index, value in enumerate(outputs) if value]
    assert hits == [start + delay + 6]

    # at phase 0: cos = 127, sin = 0, so I = rnd(127 x)
    out_i, out_q = unpack_symbols(outputs[hits[0]])
    assert out_i.tolist() == [sat127(rnd(127 * value)) for value in in_phase]
    assert out_q.tolist() == [sat127(rnd(127 * value)) for value in quadrature]
    # lane 15: I = 121, 127 * 121 = 15367, (15367 + 64) >> 7 = 120
    assert out_i[15] == 120
    assert model.status()["theta"] == 0


def test_loop_delay_six_steps():
    model = fresh(8)
    symbols = make_symbols(400, seed=2, freq_offset=1e-3)
    model.run(symbols[:300])
    other = copy.deepcopy(model)

    # rotate the sample that entered PD0 at step 299 by a quarter turn
    (z_i, z_q), phasor = other._pd0
    other._pd0 = ((-z_q, z_i), phasor)
    entered = 299

    first_theta = first_phasor = None
    for step, word in enumerate(symbols[300:340], start=300):
        model.step(word)
        other.step(word)
        if first_theta is None and model._theta != other._theta:
            first_theta = step
        if first_phasor is None and model._pd0[1] != other._pd0[1]:
            first_phasor = step
    assert first_theta == entered + 5
    assert first_phasor == entered + 6


# output validity

def test_zero_output_until_first_symbol():
    model = fresh(8)
    outputs = model.run(make_symbols(80, seed=4))
    assert all(value == 0 for value in outputs[:30])
    assert all(value != 0 for value in outputs[30:])


def test_zero_output_after_core_reset_mid_traffic():
    model = fresh(8, delay=127)
    symbols = make_symbols(600, seed=5)
    model.run(symbols[:300])
    model.core_reset()
    assert model.config["delay"] == 127
    assert model.status()["apply_stamp"] == 0
    outputs = model.run(symbols[300:])
    assert all(value == 0 for value in outputs[:133])
    assert outputs[133] != 0


def test_written_word_check_after_delay_increase():
    symbols = make_symbols(200, seed=6, freq_offset=1e-4)
    model = fresh(8, delay=16)
    outputs = model.run(symbols[:30])
    model.set_shadow(delay=100)
    assert model.apply() == 30
    outputs += model.run(symbols[30:])

    # reads at steps 17..29 (D = 16) leave at steps 22..34; from step 30
    # a read is valid when 100 <= min(s - 1, 127), first at step 101
    nonzero = [index for index, value in enumerate(outputs) if value]
    assert nonzero[:13] == list(range(22, 35))
    assert nonzero[13] == 106

    # from there on it matches a run at D = 100 from the start, since the
    # tone path does not depend on D
    reference = fresh(8, delay=100).run(symbols)
    assert outputs[106:] == reference[106:]
    assert all(value == 0 for value in reference[:106])


def test_unchecked_stale_word_is_caught():
    model = fresh(8, delay=40)
    symbols = make_symbols(200, seed=7)
    model.run(symbols[:150])
    model.core_reset()
    model._written = 127
    with pytest.raises(UnknownValueError):
        model.run(symbols[150:])


# steps only: determinism and invisible gaps

def test_same_stream_with_idle_commands_between_steps():
    symbols = make_symbols(500, seed=8, freq_offset=2e-4, phase_noise_std=1e-3)
    reference = fresh(8).run(symbols)

    # status reads, fetches and an apply of unchanged shadows between steps
    model = fresh(8)
    outputs = []
    for index, word in enumerate(symbols):
        if index % 7 == 3:
            model.status()
            model.write_register(ADDR_FETCH, 2)
            model.write_register(ADDR_APPLY, 0)
        outputs.append(model.step(word))
    assert outputs == reference


# lock

@pytest.mark.parametrize("tone_taps, phase", [(8, 0.0), (8, 0.5), (4, 0.25),
                                              (16, 0.75)])
def test_lock_with_default_gains(tone_taps, phase):
    model = fresh(tone_taps)
    assert model.read_register(ADDR_LOOP_GAIN) == 0x00100904
    assert model.read_register(ADDR_LOCK) == 0x00400400
    offset = 1e-4
    symbols = make_symbols(2000, seed=9, freq_offset=offset, initial_phase=phase)

    first_lock = None
    theta = []
    for step, word in enumerate(symbols):
        model.step(word)
        state = model.status()
        if state["locked"] and first_lock is None:
            first_lock = step
        if first_lock is not None:
            assert state["locked"], "loss of lock at step %d" % step
        theta.append(state["theta"])
    assert first_lock is not None and first_lock < 1500

    # The NCO turns at the tone's rate (1e-4 turn is 1678 in 2^-24 turn).
    # The detector gain changes with the tone's angle, so the mean rate over
    # 1000 steps wanders by a few percent.
    advance = (theta[-1] - theta[-1001]) % (1 << 24) / 1000
    assert advance == pytest.approx(offset * (1 << 24), rel=0.05)


def test_no_static_phase_error_when_locked():
    # With a floor in the loop-filter shifts the loop settled near e = +130.
    model = fresh(8)
    symbols = make_symbols(3000, seed=4, freq_offset=3e-4)
    errors = []
    for step, word in enumerate(symbols):
        model.step(word)
        if step >= 1000:
            errors.append(model.status()["phase_error"])
    assert abs(sum(errors) / len(errors)) < 40


@pytest.mark.parametrize("tone_taps", [4, 5, 8, 16])
@pytest.mark.parametrize("walkoff", [0.0, -8.5, 37.25])
def test_alignment_through_walkoff(tone_taps, walkoff):
    # at 0.03 turn per cycle one step of D turns the output by 10.8 degrees
    delay, frac = delay_for_walkoff(walkoff)
    model = fresh(tone_taps, delay=delay, frac_delay=frac)
    stimulus = make_symbols(1200, seed=10, freq_offset=0.03, walkoff=walkoff,
                            details=True)
    outputs = model.run(stimulus["symbols"])
    angles = []
    for step in range(800, 1200):
        out_i, out_q = unpack_symbols(outputs[step])
        expected = stimulus["data"][step - delay - 6] + 24
        angles.append(np.angle((out_i + 1j * out_q) * np.conj(expected)))
    assert abs(math.degrees(np.mean(angles))) < 1.5


# history recorder

def record_of(state):
    return ((state["theta"] >> 8) << 48 | (state["phase_error"] & 0xFFFF) << 32
            | (state["freq"] >> 8) << 16 | state["magnitude"])


def test_history_records_and_decimation():
    model = fresh(8, decimation=3)
    symbols = make_symbols(120, seed=11, freq_offset=1e-4)
    expected = []
    for step, word in enumerate(symbols):
        before = model.status()
        model.step(word)
        if step >= model.l_lf + 1 and (step - model.l_lf - 1) % 4 == 0:
            expected.append(record_of(before))

    # records at steps 30, 34, .. 118
    assert len(expected) == 23
    state = model.status()
    assert state["rc"] == 23 and state["hp"] == 23
    assert [model.history_word(address) for address in range(23)] == expected

    # the first record: theta and f still zero
    assert expected[0] >> 48 == 0 and (expected[0] >> 16) & 0xFFFF == 0


def test_history_trigger_post_and_freeze():
    model = fresh(8, post=5)
    symbols = make_symbols(200, seed=12, freq_offset=1e-4)
    model.run(symbols[:50])
    assert model.status()["rc"] == 50 - 30

    assert model.trigger() == 50
    assert model.trigger() is None
    model.run(symbols[50:54])
    assert not model.status()["frozen"]
    model.step(symbols[54])
    state = model.status()
    assert state["frozen"] and state["rc"] == 25 and state["hp"] == 25
    assert state["trigger_stamp"] == 50 and not state["armed"]

    # frozen: nothing more is recorded, triggers are ignored
    model.run(symbols[55:80])
    assert model.status()["rc"] == 25
    assert model.trigger() is None

    # ring read of a frozen word
    model.write_register(ADDR_FETCH, 24 << 8)
    assert model.read_register(ADDR_FETCH) == 2 | 24 << 16
    word = model.read_register(ADDR_FETCH_DATA_HI) << 32
    word |= model.read_register(ADDR_FETCH_DATA_LO)
    assert word == model.history_word(24)

    # re-arm restarts at address 0 and is stamped
    assert model.arm() == 80
    model.step(symbols[80])
    state = model.status()
    assert state["hp"] == 1 and state["rc"] == 1 and state["armed"]
    assert state["arm_stamp"] == 80
    model.write_register(ADDR_FETCH, 0)
    assert model.read_register(ADDR_FETCH) & 4
    assert model.read_register(ADDR_FETCH_DATA_LO) == 0


def test_history_post_zero_freezes_at_once():
    model = fresh(8, post=0)
    symbols = make_symbols(60, seed=13)
    model.run(symbols[:40])
    model.write_register(ADDR_HISTORY_CMD, 1)
    model.run(symbols[40:])
    state = model.status()
    assert state["frozen"] and state["rc"] == 10 and state["trigger_stamp"] == 40


def test_history_arm_then_trigger_in_one_command():
    model = fresh(8, post=2, decimation=1)
    symbols = make_symbols(60, seed=14)
    model.run(symbols[:40])
    model.write_register(ADDR_HISTORY_CMD, 3)
    state = model.status()
    assert state["arm_stamp"] == 40 and state["trigger_stamp"] == 40
    model.run(symbols[40:])
    # records at steps 40 and 42, then frozen
    state = model.status()
    assert state["frozen"] and state["rc"] == 2 and state["hp"] == 2


def test_history_trigger_on_loss_of_lock():
    model = fresh(8, post=3, trigger_on_loss=1)
    tone = make_symbols(600, seed=15, freq_offset=1e-4, initial_phase=0.0)
    model.run(tone[:500])
    assert model.status()["locked"]

    # the tone turns half a turn, so re turns negative
    flipped = make_symbols(100, seed=15, freq_offset=1e-4, initial_phase=0.5)
    for step, word in enumerate(flipped, start=500):
        was_locked = model.status()["locked"]
        model.step(word)
        if was_locked and not model.status()["locked"]:
            break
    state = model.status()
    assert state["trigger_stamp"] == step + 1 and not state["armed"]
    records = state["rc"]
    model.run(flipped[step - 499:step - 499 + 3])
    state = model.status()
    assert state["frozen"] and state["rc"] == records + 3


def test_unknown_history_word_raises():
    model = fresh(8)
    model.run(make_symbols(40, seed=16))
    assert model.history_known(5) and not model.history_known(100)
    with pytest.raises(UnknownValueError):
        model.history_word(100)


def test_history_survives_core_reset():
    model = fresh(8)
    model.run(make_symbols(60, seed=17))
    kept = model.history_word(20)
    model.core_reset()
    assert model.status()["hp"] == 0 and model.status()["rc"] == 0
    assert model.history_word(20) == kept


# ring registers

def test_register_defaults_and_rules():
    model = PncModel(tone_taps=8, node_id=9)
    assert model.read_register(ADDR_ID) == 0x504E4301
    assert model.read_register(ADDR_NODE) == 9 | 8 << 8
    assert model.read_register(ADDR_DELAY) == 24
    assert model.read_register(ADDR_HISTORY) == 0x00008000
    assert [model.read_register(ADDR_COEF + i) for i in range(8)] == \
        [128] * 4 + [0] * 4
    assert model.read_register(0x3F) == 0

    model.write_register(ADDR_DELAY, 5)
    assert model.read_register(ADDR_DELAY) == 16
    model.write_register(ADDR_COEF + 4, 77)
    assert model.read_register(ADDR_COEF + 4) == 0
    model.write_register(ADDR_COEF + 1, -3)
    assert model.read_register(ADDR_COEF + 1) == 0xFFD
    assert model.shadow["coef"][1] == -3
    assert model.config["coef"][1] == 128

    model.write_register(ADDR_APPLY, 0)
    assert model.config["coef"][1] == -3 and model.config["delay"] == 16
    assert model.read_register(ADDR_APPLY) == 2 << 8

    # ring reset: shadows back to defaults, the core keeps its copy
    model.ring_reset()
    assert model.shadow["delay"] == 24 and model.config["delay"] == 16
    assert model.read_register(ADDR_APPLY) == 0


def test_fetch_words():
    model = fresh(8)
    model.run(make_symbols(100, seed=18, freq_offset=1e-4))
    model.set_shadow(k2=10)
    model.apply()
    model.step(0)
    state = model.status()
    assert model.fetch_word(2) == 101 | 100 << 32
    assert model.fetch_word(4) == state["theta"] | state["freq"] << 32
    word = model.fetch_word(5)
    assert wrap(word & 0xFFFF, 16) == state["phase_error"]
    assert (word >> 16) & 0xFFFF == state["magnitude"]
    assert model.fetch_word(1) & 0xF == (state["locked"] | 4 | 8)
    assert model.fetch_word(1) >> 32 == 71


# stimulus

def test_stimulus_is_repeatable_and_in_range():
    first = make_symbols(300, seed=19, freq_offset=1e-3, phase_noise_std=2e-3,
                         modulation="16qam", walkoff=3.3)
    second = make_symbols(300, seed=19, freq_offset=1e-3, phase_noise_std=2e-3,
                          modulation="16qam", walkoff=3.3)
    assert first == second
    assert all(0 <= word < 1 << 256 for word in first)


def test_stimulus_spectral_gap_leaves_the_tone():
    stimulus = make_symbols(50, seed=20, phase_noise_std=0.0, freq_offset=0.0,
                            initial_phase=0.0, tone_amplitude=24,
                            details=True)
    for word in stimulus["symbols"]:
        in_phase, quadrature = unpack_symbols(word)
        assert abs(in_phase.sum() - 16 * 24) <= 8
        assert abs(quadrature.sum()) <= 8


def test_delay_for_walkoff():
    assert delay_for_walkoff(0.0) == (24, 0)
    assert delay_for_walkoff(-8.5) == (16, 64)
    assert delay_for_walkoff(103.0) == (127, 0)
    assert delay_for_walkoff(2.25) == (27, 96)
    with pytest.raises(ValueError):
        delay_for_walkoff(-9.5)
