"""Bit-exact reference model of the pilot-tone phase-noise canceller, in steps."""

import math

import numpy as np

LANES = 16
SYMBOL_TIMES = 8
DELAY_WORDS = 128
HISTORY_WORDS = 256
MIN_DELAY = 16

# ring register addresses
ADDR_ID = 0x00
ADDR_NODE = 0x01
ADDR_DELAY = 0x04
ADDR_FRAC_DELAY = 0x05
ADDR_LOOP_GAIN = 0x06
ADDR_LOCK = 0x07
ADDR_HISTORY = 0x08
ADDR_COEF = 0x10
ADDR_APPLY = 0x20
ADDR_HISTORY_CMD = 0x21
ADDR_FETCH = 0x22
ADDR_FETCH_DATA_LO = 0x23
ADDR_FETCH_DATA_HI = 0x24

BLOCK_ID = 0x504E4301

# fetch kinds
FETCH_HISTORY = 0
FETCH_STATE = 1
FETCH_STEPS = 2
FETCH_STAMPS = 3
FETCH_NCO = 4
FETCH_ERROR = 5


class UnknownValueError(RuntimeError):
    """An unknown (never written, or reset-stale) value reached an output."""


# arithmetic helpers

def wrap(value, bits):
    """Two's-complement value of the low `bits` bits of `value`."""
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def sat(value, bits):
    """Clip `value` to the signed range of `bits` bits."""
    high = (1 << (bits - 1)) - 1
    return max(-high - 1, min(high, value))


def round_shift(value, shift):
    """Loop-filter shift: round half up, (E + 2^(k-1)) >>> k, and E for k = 0."""
    if shift == 0:
        return value
    return (value + (1 << (shift - 1))) >> shift


def rnd(value):
    """Divide by 128, round to nearest with ties away from zero."""
    if value >= 0:
        return (value + 64) >> 7
    return -((-value + 64) >> 7)


def sat127(value):
    """Clip to -127 .. +127."""
    return max(-127, min(127, value))


def rnd_sat127(values):
    """rnd() then sat127() on an integer array."""
    return np.sign(values) * np.minimum((np.abs(values) + 64) >> 7, 127)


def round_away(x):
    """Round a float to the nearest integer, ties away from zero."""
    if x >= 0:
        return int(math.floor(x + 0.5))
    return -int(math.floor(-x + 0.5))


def leading_one(value):
    """Bit position of the leading one of a non-negative value, 0 for 0."""
    return value.bit_length() - 1 if value else 0


# sine/cosine table

def quarter_table():
    """The 257 magnitudes round_away(127 sin(2 pi i / 1024)), i = 0..256."""
    return [round_away(127.0 * math.sin(2.0 * math.pi * i / 1024.0))
            for i in range(257)]


def _build_tables():
    quarter = quarter_table()
    sine = []
    for index in range(1024):
        quadrant = index >> 8
        offset = index & 0xFF
        magnitude = quarter[offset] if quadrant % 2 == 0 else quarter[256 - offset]
        sine.append(magnitude if quadrant < 2 else -magnitude)
    cosine = [sine[(index + 256) & 0x3FF] for index in range(1024)]
    return np.array(cosine, dtype=np.int64), np.array(sine, dtype=np.int64)


COS_TABLE, SIN_TABLE = _build_tables()


def sincos(index):
    """(cos, sin) of the 10-bit table index, as ints."""
    return int(COS_TABLE[index]), int(SIN_TABLE[index])


# symbol packing

def unpack_symbols(word):
    """Split a 256-bit symbol vector into (I, Q) arrays of 16 lanes."""
    if not 0 <= word < 1 << 256:
        raise ValueError("symbol vector must be an int in [0, 2**256)")
    octets = np.frombuffer(word.to_bytes(32, "little"), dtype=np.int8)
    return octets[1::2].astype(np.int64), octets[0::2].astype(np.int64)


def pack_symbols(in_phase, quadrature):
    """Join 16 lanes of 8-bit I and Q into a 256-bit symbol vector."""
    octets = np.empty(32, dtype=np.int8)
    octets[1::2] = np.asarray(in_phase, dtype=np.int64).astype(np.int8)
    octets[0::2] = np.asarray(quadrature, dtype=np.int64).astype(np.int8)
    return int.from_bytes(octets.tobytes(), "little")


# configuration

def default_shadow(tone_taps):
    """Reset values of the configuration registers, by field name."""
    unique = (tone_taps + 1) // 2
    coefficient = 1024 // tone_taps
    return {
        "delay": 24,
        "frac_delay": 0,
        "k1": 4,
        "k2": 9,
        "k3": 16,
        "lock_threshold": 1024,
        "lock_length": 64,
        "decimation": 0,
        "post": 128,
        "trigger_on_loss": 0,
        "coef": tuple(coefficient if i < unique else 0 for i in range(8)),
    }


class PncModel:
    """Step-accurate, bit-exact model of the ``pnc`` block.

    The model advances in steps (enabled cycles); gaps in ``adv_en`` are
    invisible to it. Configuration is written to ring shadow registers
    (``write_register`` or ``set_shadow``) and reaches the core with
    ``apply``. Ring commands (apply, trigger, arm, fetch) land between two
    steps. A command that lands when ``status()['steps']`` is s is stamped s,
    and step s is the first to see it.

    Registers without a reset in the hardware start as unknown (None), as do
    both memories at power-up. An unknown value that would reach ``sym_out``,
    the loop, or a word the caller asks for raises ``UnknownValueError``.

    Choices the model makes where the specification is silent:

    * The reset arms the history recorder (arm stamp 0), so recording
      starts at step L_LF + 1 without a command. ``armed`` reads 1 from an
      arm until a trigger is accepted, and ``frozen`` from the freeze until
      the next arm. Records are taken whenever the recorder is not frozen.
    * A loss of lock at step s is a trigger that lands right after that
      step (stamp s + 1). ``locked`` is lock_cnt >= LOCK.length, evaluated
      with the configuration in force at the step.
    * The interpolator takes f[23:8] as a signed number.
    * The APPLY status counts every transfer, the automatic one after a core
      reset included.
    """

    def __init__(self, tone_taps=8, node_id=0):
        if not 4 <= tone_taps <= 16:
            raise ValueError("tone_taps must be 4 to 16")
        if not 0 <= node_id < 64:
            raise ValueError("node_id must be 0 to 63")
        self.tone_taps = tone_taps
        self.node_id = node_id
        self.unique = (tone_taps + 1) // 2
        self.n_pad = 14 - tone_taps // 2
        self.half = 1 - tone_taps % 2
        self.l_lf = self.n_pad + tone_taps + 11

        # power-up contents unknown; delay entries are (reset epoch, (I, Q))
        self._delay_memory = [None] * DELAY_WORDS
        self._history_memory = [None] * HISTORY_WORDS
        self._epoch = 0

        self.ring_reset()
        self.core_reset()

    # ring side

    @property
    def shadow(self):
        """Copy of the ring shadow registers, by field name."""
        return dict(self._shadow)

    @property
    def config(self):
        """Copy of the core's running configuration, by field name."""
        return dict(self._config)

    def ring_reset(self):
        """Ring reset alone: shadows and ring status to defaults.

        The core keeps running on its own configuration.
        """
        self._shadow = default_shadow(self.tone_taps)
        self._transfers = 0
        self._fetch_status = 0
        self._fetch_data = 0

    def set_shadow(self, **fields):
        """Write shadow fields by name, with the register's own rules.

        Names are those of ``shadow``; ``coef`` takes a sequence of up to 8
        signed values, or use ``coef_i=value``. D below 16 stores 16, and
        coefficients i >= ceil(T/2) ignore writes.
        """
        for name, value in fields.items():
            if name == "coef":
                for index, coefficient in enumerate(value):
                    self._set_coefficient(index, coefficient)
            elif name.startswith("coef_"):
                self._set_coefficient(int(name[5:]), value)
            elif name == "delay":
                self._shadow["delay"] = max(MIN_DELAY, value & 0x7F)
            elif name == "frac_delay":
                self._shadow["frac_delay"] = value & 0x7F
            elif name in ("k1", "k2", "k3"):
                self._shadow[name] = value & 0x1F
            elif name == "lock_threshold":
                self._shadow[name] = value & 0xFFFF
            elif name in ("lock_length", "decimation", "post"):
                self._shadow[name] = value & 0xFF
            elif name == "trigger_on_loss":
                self._shadow[name] = value & 1
            else:
                raise KeyError(name)

    def _set_coefficient(self, index, value):
        if not 0 <= index < 8:
            raise KeyError("coef_%d" % index)
        if index >= self.unique:
            return
        coef = list(self._shadow["coef"])
        coef[index] = wrap(value, 12)
        self._shadow["coef"] = tuple(coef)

    def write_register(self, address, value):
        """Ring write of a 32-bit value to a register address (0x00..0xFF).

        A write to APPLY applies at once, HISTORY_CMD arms and/or triggers
        at once (arm first), and FETCH completes at once.
        """
        value &= 0xFFFFFFFF
        if address == ADDR_DELAY:
            self.set_shadow(delay=value & 0x7F)
        elif address == ADDR_FRAC_DELAY:
            self.set_shadow(frac_delay=value)
        elif address == ADDR_LOOP_GAIN:
            self.set_shadow(k1=value, k2=value >> 8, k3=value >> 16)
        elif address == ADDR_LOCK:
            self.set_shadow(lock_threshold=value, lock_length=value >> 16)
        elif address == ADDR_HISTORY:
            self.set_shadow(decimation=value, post=value >> 8,
                            trigger_on_loss=value >> 16)
        elif ADDR_COEF <= address < ADDR_COEF + 8:
            self._set_coefficient(address - ADDR_COEF, value & 0xFFF)
        elif address == ADDR_APPLY:
            self.apply()
        elif address == ADDR_HISTORY_CMD:
            if value & 2:
                self.arm()
            if value & 1:
                self.trigger()
        elif address == ADDR_FETCH:
            self._fetch(value & 7, (value >> 8) & 0xFF)

    def read_register(self, address):
        """Ring read of a register address, as a 32-bit value."""
        shadow = self._shadow
        if address == ADDR_ID:
            return BLOCK_ID
        if address == ADDR_NODE:
            return self.node_id | self.tone_taps << 8
        if address == ADDR_DELAY:
            return shadow["delay"]
        if address == ADDR_FRAC_DELAY:
            return shadow["frac_delay"]
        if address == ADDR_LOOP_GAIN:
            return shadow["k1"] | shadow["k2"] << 8 | shadow["k3"] << 16
        if address == ADDR_LOCK:
            return shadow["lock_threshold"] | shadow["lock_length"] << 16
        if address == ADDR_HISTORY:
            return (shadow["decimation"] | shadow["post"] << 8
                    | shadow["trigger_on_loss"] << 16)
        if ADDR_COEF <= address < ADDR_COEF + 8:
            return shadow["coef"][address - ADDR_COEF] & 0xFFF
        if address == ADDR_APPLY:
            return (self._transfers & 0xFF) << 8
        if address == ADDR_HISTORY_CMD:
            return 0
        if address == ADDR_FETCH:
            return self._fetch_status
        if address == ADDR_FETCH_DATA_LO:
            return self._fetch_data & 0xFFFFFFFF
        if address == ADDR_FETCH_DATA_HI:
            return self._fetch_data >> 32
        return 0

    def _fetch(self, kind, address):
        not_frozen = kind == FETCH_HISTORY and not self._frozen
        word = 0 if not_frozen else self.fetch_word(kind, address)
        self._fetch_status = (2 | not_frozen << 2 | kind << 8
                              | address << 16)
        self._fetch_data = word

    # core commands

    def apply(self):
        """The core loads the shadow configuration now; returns the stamp."""
        self._config = dict(self._shadow)
        self._apply_stamp = self._steps
        self._transfers += 1
        return self._steps

    def trigger(self):
        """History trigger landing now; returns its stamp, or None if ignored."""
        return self._trigger(self._steps)

    def arm(self):
        """History arm landing now: hp, rc and dc restart; returns the stamp."""
        self._armed = True
        self._frozen = False
        self._history_pointer = 0
        self._record_count = 0
        self._decimation_count = 0
        self._post_count = 0
        self._arm_stamp = self._steps
        return self._steps

    def _trigger(self, stamp):
        if not self._armed or self._frozen:
            return None
        self._armed = False
        self._trigger_stamp = stamp
        self._post_count = self._config["post"]
        if self._post_count == 0:
            self._frozen = True
        return stamp

    def core_reset(self):
        """Core reset alone, followed by the automatic apply (stamp 0).

        Every core register returns to its reset value or becomes unknown;
        the delay and history memories keep their contents.
        """
        self._epoch += 1
        self._steps = 0
        self._config = default_shadow(self.tone_taps)

        # datapath registers without reset
        self._p = None
        self._s1 = None
        self._s2 = None
        self._pad = [None] * self.n_pad
        self._taps = [None] * self.tone_taps
        self._f1 = None
        self._f2 = None
        self._f3 = None
        self._f4 = None
        self._pd0 = None
        self._pd1 = None
        self._pd2 = None
        self._pd3 = None
        self._i1 = None
        self._i2 = None
        self._i3 = None
        self._i4 = None
        self._t1 = None
        self._read_data = None
        self._r = None
        self._m1 = None
        self._m2 = None
        self._m3 = None

        # control registers
        self._sym_out = 0
        self._write_pointer = 0
        self._written = 0
        self._read_valid = False
        self._r_valid = False
        self._m1_valid = False
        self._m2_valid = False
        self._m3_valid = False
        self._lf = (0, 0, 0)
        self._theta = 0
        self._freq = 0
        self._rate = 0
        self._lock_count = 0

        # history control; the reset arms the recorder
        self._armed = True
        self._frozen = False
        self._history_pointer = 0
        self._record_count = 0
        self._decimation_count = 0
        self._post_count = 0
        self._arm_stamp = 0
        self._trigger_stamp = 0
        self._apply_stamp = 0

        self.apply()

    # one step

    def step(self, sym_in):
        """Advance one step with the 256-bit input vector; returns sym_out.

        The returned value is the ``sym_out`` port register after the step.
        The first call after a reset is step 0, and the vector given at step
        n leaves at step n + D + 6.
        """
        in_phase, quadrature = unpack_symbols(sym_in)
        config = self._config
        s = self._steps
        phasor = sincos(self._theta >> 14)
        loop_open = s < self.l_lf
        acc_run = s >= self.l_lf + 1

        # output port O
        if self._m3_valid:
            if self._m3 is None:
                raise UnknownValueError(
                    "unknown word reaches sym_out at step %d" % s)
            self._sym_out = pack_symbols(*self._m3)
        else:
            self._sym_out = 0

        # derotators M3, M2, M1
        self._m3 = None if self._m2 is None else rnd_sat127(self._m2)
        self._m3_valid = self._m2_valid
        if self._m1 is None:
            self._m2 = None
        else:
            i_cos, q_sin, q_cos, i_sin = self._m1
            self._m2 = np.stack((i_cos + q_sin, q_cos - i_sin))
        self._m2_valid = self._m1_valid
        if self._r is None or self._t1 is None:
            self._m1 = None
        else:
            x_i, x_q = self._r
            cos_lane = np.repeat(self._t1[0], 2)
            sin_lane = np.repeat(self._t1[1], 2)
            self._m1 = (x_i * cos_lane, x_q * sin_lane,
                        x_q * cos_lane, x_i * sin_lane)
        self._m1_valid = self._r_valid

        # table T1
        if self._i4 is None:
            self._t1 = None
        else:
            indices = self._i4 >> 6
            self._t1 = (COS_TABLE[indices], SIN_TABLE[indices])

        # read register R and the macro read
        self._r = self._read_data
        self._r_valid = self._read_valid
        delay = config["delay"]
        address = (self._write_pointer - delay) % DELAY_WORDS
        self._read_valid = delay <= self._written
        entry = self._delay_memory[address]
        if entry is None or entry[0] != self._epoch:
            self._read_data = None
        else:
            self._read_data = entry[1]

        # macro write, pointer and written-word count
        self._delay_memory[self._write_pointer] = (
            None if self._p is None else (self._epoch, self._p))
        self._write_pointer = (self._write_pointer + 1) % DELAY_WORDS
        if s >= 1:
            self._written = min(self._written + 1, DELAY_WORDS - 1)

        # interpolator I4, I3, I2, I1
        self._i4 = self._i3
        if self._i2 is None:
            self._i3 = None
        else:
            theta16, products = self._i2
            self._i3 = (theta16 + (products >> 7)) & 0xFFFF
        if self._i1 is None:
            self._i2 = None
        else:
            theta16, freq16 = self._i1
            offsets = (16 * np.arange(SYMBOL_TIMES) - 56 - 64 * self.half
                       - config["frac_delay"])
            self._i2 = (theta16, freq16 * offsets)
        self._i1 = (self._theta >> 8, wrap(self._freq >> 8, 16))

        # history recorder, from ACC and PD3 before the step
        lost_lock = False
        if acc_run:
            error, re_pos, magnitude = self._known_pd3(s)
            if not self._frozen:
                self._record(s, error, magnitude)

            # lock detector
            was_locked = self._lock_count >= config["lock_length"]
            if abs(error) < config["lock_threshold"] and re_pos:
                self._lock_count = min(self._lock_count + 1, 255)
            else:
                self._lock_count = 0
            is_locked = self._lock_count >= config["lock_length"]
            lost_lock = was_locked and not is_locked

            # accumulators ACC
            u1, u2, u3 = self._lf
            theta, freq, rate = self._theta, self._freq, self._rate
            self._rate = (rate + u3) & 0xFFFFFF
            self._freq = (freq + u2 + rate) & 0xFFFFFF
            self._theta = (theta + freq + u1) & 0xFFFFFF

        # loop filter LF
        if not loop_open:
            error = self._known_pd3(s)[0]
            scaled = error << 8
            self._lf = (round_shift(scaled, config["k1"]),
                        round_shift(scaled, config["k2"]),
                        round_shift(scaled, config["k3"]))

        # phase detector PD3, PD2, PD1, PD0
        if self._pd2 is None:
            self._pd3 = None
        else:
            re, im, lz, magnitude = self._pd2
            self._pd3 = (sat((im << 5) >> lz, 16), re > 0, magnitude)
        if self._pd1 is None:
            self._pd2 = None
        else:
            i_cos, q_sin, q_cos, i_sin, magnitude = self._pd1
            self._pd2 = (i_cos + q_sin, q_cos - i_sin,
                         leading_one(magnitude), magnitude)
        if self._pd0 is None:
            self._pd1 = None
        else:
            (z_i, z_q), (cos, sin) = self._pd0
            self._pd1 = (z_i * cos, z_q * sin, z_q * cos, z_i * sin,
                         (abs(z_i) + abs(z_q)) >> 1)
        self._pd0 = None if self._f4 is None else (self._f4, phasor)

        # tone filter F4, F3, F2, F1
        if self._f3 is None:
            self._f4 = None
        else:
            self._f4 = tuple(sat((g0 + g1 + 32) >> 6, 16)
                             for g0, g1 in self._f3)
        if self._f2 is None:
            self._f3 = None
        else:
            self._f3 = tuple((sum(products[:4]), sum(products[4:]))
                             for products in self._f2)
        if self._f1 is None:
            self._f2 = None
        else:
            coef = config["coef"][:self.unique]
            self._f2 = tuple(tuple(a * c for a, c in zip(sums, coef))
                             for sums in self._f1)
        self._f1 = self._pre_add()

        # tap line and pad
        head = self._pad[-1] if self.n_pad else self._s2
        self._taps = [head] + self._taps[:-1]
        if self.n_pad:
            self._pad = [self._s2] + self._pad[:-1]

        # input stage S2, S1, P
        if self._s1 is None:
            self._s2 = None
        else:
            self._s2 = (int(self._s1[0].sum()), int(self._s1[1].sum()))
        if self._p is None:
            self._s1 = None
        else:
            self._s1 = (self._p[0].reshape(4, 4).sum(axis=1),
                        self._p[1].reshape(4, 4).sum(axis=1))
        self._p = (in_phase, quadrature)

        self._steps = s + 1
        if lost_lock and config["trigger_on_loss"]:
            self._trigger(self._steps)
        return self._sym_out

    def _known_pd3(self, s):
        if self._pd3 is None:
            raise UnknownValueError(
                "loop takes an unknown phase error at step %d" % s)
        return self._pd3

    def _pre_add(self):
        taps = self._taps
        if any(tap is None for tap in taps):
            return None
        last = self.tone_taps - 1
        sums_i = []
        sums_q = []
        for index in range(self.unique):
            if index == last - index:
                sums_i.append(taps[index][0])
                sums_q.append(taps[index][1])
            else:
                sums_i.append(taps[index][0] + taps[last - index][0])
                sums_q.append(taps[index][1] + taps[last - index][1])
        return (tuple(sums_i), tuple(sums_q))

    def _record(self, s, error, magnitude):
        if self._decimation_count != 0:
            self._decimation_count -= 1
            return
        self._decimation_count = self._config["decimation"]
        word = ((self._theta >> 8) << 48 | (error & 0xFFFF) << 32
                | (self._freq >> 8) << 16 | magnitude)
        self._history_memory[self._history_pointer] = word
        self._history_pointer = (self._history_pointer + 1) % HISTORY_WORDS
        self._record_count = (self._record_count + 1) & 0xFFFFFFFF
        if not self._armed and self._post_count:
            self._post_count -= 1
            if self._post_count == 0:
                self._frozen = True

    def run(self, symbols):
        """Step through a sequence of input vectors; returns the outputs."""
        return [self.step(word) for word in symbols]

    # observation

    @property
    def sym_out(self):
        """The ``sym_out`` port register now (0 after a reset)."""
        return self._sym_out

    def history_known(self, address):
        """True when the history word at `address` has been written."""
        return self._history_memory[address % HISTORY_WORDS] is not None

    def history_word(self, address):
        """The 64-bit history word {theta[23:8], e, f[23:8], mag} at `address`.

        This is the memory content, frozen or not; the ring's own rule
        (data only while frozen) is in ``fetch_word``.
        """
        word = self._history_memory[address % HISTORY_WORDS]
        if word is None:
            raise UnknownValueError(
                "history word %d was never written" % address)
        return word

    def fetch_word(self, kind, address=0):
        """The 64-bit word that a ring fetch of `kind` returns now.

        Kind 0 gives 0 while the recorder is not frozen (flag not_frozen).
        """
        if kind == FETCH_HISTORY:
            return self.history_word(address) if self._frozen else 0
        if kind == FETCH_STATE:
            locked = self._lock_count >= self._config["lock_length"]
            running = self._steps >= self.l_lf + 1
            return (locked | self._frozen << 1 | self._armed << 2
                    | running << 3 | self._history_pointer << 16
                    | self._record_count << 32)
        if kind == FETCH_STEPS:
            return (self._steps & 0xFFFFFFFF) | self._apply_stamp << 32
        if kind == FETCH_STAMPS:
            return self._trigger_stamp | self._arm_stamp << 32
        if kind == FETCH_NCO:
            return self._theta | self._freq << 32
        if kind == FETCH_ERROR:
            if self._pd3 is None:
                raise UnknownValueError("phase error not yet defined")
            error, _, magnitude = self._pd3
            return (error & 0xFFFF) | magnitude << 16 | self._lock_count << 32
        return 0

    def status(self):
        """Core state now, as a dict.

        Keys: steps, apply_stamp, trigger_stamp, arm_stamp, locked,
        lock_count, running, armed, frozen, hp, rc, post_count,
        decimation_count, theta, freq, rate (24-bit words), phase_error,
        magnitude (None before PD3 is defined), read_valid and out_valid
        (valid bits of the delay read and of the word in M3).
        """
        error = magnitude = None
        if self._pd3 is not None:
            error, _, magnitude = self._pd3
        return {
            "steps": self._steps,
            "apply_stamp": self._apply_stamp,
            "trigger_stamp": self._trigger_stamp,
            "arm_stamp": self._arm_stamp,
            "locked": self._lock_count >= self._config["lock_length"],
            "lock_count": self._lock_count,
            "running": self._steps >= self.l_lf + 1,
            "armed": self._armed,
            "frozen": self._frozen,
            "hp": self._history_pointer,
            "rc": self._record_count,
            "post_count": self._post_count,
            "decimation_count": self._decimation_count,
            "theta": self._theta,
            "freq": self._freq,
            "rate": self._rate,
            "phase_error": error,
            "magnitude": magnitude,
            "read_valid": self._read_valid,
            "out_valid": self._m3_valid,
        }


# stimulus

_QPSK_LEVELS = np.array([-1.0, 1.0])
_QAM16_LEVELS = np.array([-1.0, -1.0 / 3.0, 1.0 / 3.0, 1.0])


def delay_for_walkoff(walkoff):
    """(D, W) that align symbols whose phase leads the tone by `walkoff` cycles."""
    whole = math.ceil(walkoff)
    frac = round_away(128 * (whole - walkoff))
    if frac == 128:
        whole, frac = whole + 1, 0
    delay = 24 + whole
    if not MIN_DELAY <= delay <= 127:
        raise ValueError("walk-off outside -8.99 .. +103 cycles")
    return delay, frac


def make_symbols(n, seed=0, freq_offset=0.0, phase_noise_std=0.0,
                 tone_amplitude=24.0, walkoff=0.0, data_amplitude=48.0,
                 modulation="qpsk", spectral_gap=True, initial_phase=None,
                 details=False):
    """Input vectors of data plus a pilot tone near DC, for n steps.

    Every lane carries QPSK or 16-QAM data (``modulation``) of peak
    component ``data_amplitude`` plus a common pilot of amplitude
    ``tone_amplitude``. Signal and pilot share one laser phase: a linear
    drift of ``freq_offset`` turns per cycle plus a random walk whose
    increment has a standard deviation of ``phase_noise_std`` turns per
    cycle. The data sees the phase that the pilot has ``walkoff`` cycles
    later, so ``delay_for_walkoff(walkoff)`` gives the (D, W) that undo it.
    With ``spectral_gap`` the eight data symbols of one polarization in a
    cycle sum to zero before rotation, which stands for the data's
    spectral gap at the carrier. Components are rounded and clipped to
    -128 .. 127.

    Returns a list of ints, or with ``details`` a dict with the list
    (``symbols``), the unrotated data (``data``, complex, n x 16 by lane)
    and the data's phase in turns (``phase``, n x 8 by symbol time).
    """
    rng = np.random.default_rng(seed)
    levels = {"qpsk": _QPSK_LEVELS, "16qam": _QAM16_LEVELS}[modulation]

    # data, lane L = 2k + p
    if spectral_gap:
        half = levels[rng.integers(len(levels), size=(n, 2, 4, 2))]
        points = half[..., 0] + 1j * half[..., 1]
        points = np.concatenate([points, -points], axis=2)
        order = rng.permuted(np.tile(np.arange(8), (n, 2, 1)), axis=2)
        points = np.take_along_axis(points, order, axis=2)
        data = points.transpose(0, 2, 1).reshape(n, LANES)
    else:
        picks = levels[rng.integers(len(levels), size=(n, LANES, 2))]
        data = picks[..., 0] + 1j * picks[..., 1]
    data = data * data_amplitude

    # laser phase on a grid of 1/8 cycle, with margin for the walk-off
    margin = int(math.ceil(abs(walkoff))) + 2
    grid = np.arange(-margin * 8, (n + margin) * 8) / 8.0
    start = rng.uniform(0.0, 1.0) if initial_phase is None else initial_phase
    steps = rng.normal(0.0, phase_noise_std / math.sqrt(8.0), size=grid.size)
    phase = start + freq_offset * grid + np.cumsum(steps)
    times = np.arange(n * 8) / 8.0
    tone_phase = np.interp(times, grid, phase).reshape(n, SYMBOL_TIMES)
    data_phase = np.interp(times + walkoff, grid, phase).reshape(n, SYMBOL_TIMES)

    tone = tone_amplitude * np.exp(2j * np.pi * tone_phase)
    rotated = data * np.exp(2j * np.pi * np.repeat(data_phase, 2, axis=1))
    signal = rotated + np.repeat(tone, 2, axis=1)

    def quantize(values):
        magnitude = np.floor(np.abs(values) + 0.5)
        return np.clip(np.sign(values) * magnitude, -128, 127).astype(np.int64)

    in_phase = quantize(signal.real)
    quadrature = quantize(signal.imag)
    symbols = [pack_symbols(in_phase[row], quadrature[row]) for row in range(n)]
    if details:
        return {"symbols": symbols, "data": data, "phase": data_phase}
    return symbols
