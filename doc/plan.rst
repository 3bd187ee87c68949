======================================================
Pilot-tone phase-noise canceller: design specification
======================================================

The block ``pnc`` removes laser phase noise from one leaf channel of the hub
receiver. Each leaf transmitter leaves a spectral gap at the carrier and puts a
pilot tone in it, which upstream frequency-offset compensation keeps near DC.
We sum the sixteen equalized symbols of each cycle into one tone sample,
low-pass filter it, track its phase with a third-order digital PLL, and rotate
the delayed symbols back by that phase. The block sits between the adaptive
equalizer and the demapper, runs at 1.125 GHz in ASAP7, and the hub places
eight identical copies of it.

This document is the specification. The ports and registers are specified in
the interface description, and the reference model in
``model/`` follows both bit for bit.

Data flow
=========

Every cycle the block takes 16 complex symbols (8 symbol times of both
polarizations) on ``sym_in`` and gives 16 on ``sym_out``. The symbols and the
tone take two paths that meet again at the derotators::

   sym_in -> port register -+-> delay line (4 x 1R1W 128x64) ------------+
                            |                                            v
                            +-> sum -> pad -> tone filter -> PLL -> interpolator -> derotators -> sym_out

The symbol path is a delay line of D enabled cycles. The tone path is a fixed
pipeline, padded so that both paths are equally long when D = 24. A walk-off
between pilot and data is corrected by choosing D (whole cycles) and the
fractional delay W (1/128 cycle).

Clocks, enables and modes
=========================

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Use
   * - ``clk``
     - 1.125 GHz (888.889 ps)
     - all symbol, tone and PLL logic, both macros' clocks, the core end of
       every crossing
   * - ``ring_clk``
     - 200 MHz (5.0 ns), asynchronous to ``clk``
     - ring node, ring register file, the ring end of every crossing

The two modes are ``func`` (``scan_en`` = 0, ``test_mode`` = 0) and ``shift``
(``scan_en`` = 1, ``test_mode`` = 1), with both clocks at 100 MHz in shift.

The chip-wide advance enable ``adv_en`` is captured by the port register
``adv_q``. A cycle in which ``adv_q`` is high is an *enabled cycle*, and the
clock edge that ends it is a *step*. Every datapath register, the PLL state,
the delay-line pointer and the history recorder change only at steps. So the
block's function, counted in steps, does not depend on the gaps in
``adv_en``, and the output stream of a run with gaps is bit-identical to the
gap-free run at the same latency in steps.

``adv_q`` drives, in the next cycle, every clock-gate enable, register enable
and SRAM enable of the datapath, the ``sym_in`` and ``sym_out`` port registers
included. Both symbol ports therefore transfer on the edge that ends each cycle
following a cycle with ``adv_en`` high, exactly like the neighbouring blocks'
port registers.

Datapath registers sit behind clock gates (``pnc_clock_gate``, an ASAP7 ICG),
one gate for each group of up to about 64 flops. The enable of a gate whose
group holds a reset, or lies on the symbol path, is ``adv_q`` or the core's
synchronous reset, so that registers with a reset see it while ``adv_en`` is
low; other groups use ``adv_q`` alone. Its test enable is ``scan_en``. The SRAMs are
enabled by their own pins, not by gated clocks.

The configuration load, the crossing registers and the history's ring reads
run on the ungated core clock, so they complete while ``adv_en`` is low.

Number formats
==============

Symbols are 8-bit two's complement. Lane L of ``sym_in`` and ``sym_out``
holds bits [16L+15:16L], with I in the upper byte and Q in the lower one.
Lane L carries symbol time k = L >> 1 (0 earliest in the cycle) of
polarization p = L & 1 (0 for X, 1 for Y). Slice j (0 to 3) holds lanes 4j to
4j+3, which are symbol times 2j and 2j+1 of both polarizations.

Phase is a fraction of a turn. The PLL keeps phase θ, frequency f and
frequency rate r as 24-bit words, in units of 2^-24 turn, turn per cycle and
turn per cycle squared; the 16-bit phase of the requirements is the upper 16
bits. All three wrap modulo 2^24. Sine and cosine are 8-bit two's complement with 127 for one.

Below, ``>>>`` is an arithmetic shift right (floor), ``sat_n(v)`` clips v to
the n-bit two's-complement range, and ``rnd(v)`` is the symbol rounding::

   rnd(v) = floor((v + 64) / 128)      for v >= 0
   rnd(v) = -floor((-v + 64) / 128)    for v < 0

which divides by 128 and rounds to nearest with ties away from zero.
Symbol outputs are then clipped to -127 .. +127 (``sat127``).

The sine/cosine table
---------------------

Every table, the PLL's own and the eight in the slices, maps a 10-bit index i
to::

   cos(i) = round_away(127 * cos(2 pi i / 1024))
   sin(i) = round_away(127 * sin(2 pi i / 1024))

where ``round_away`` rounds to nearest with ties away from zero. A 16-bit phase
φ uses i = φ[15:6]; the PLL's 24-bit θ uses i = θ[23:14]. The RTL builds the
table from one quarter-wave table of 257 magnitudes and the quadrant. The
quarter table is generated by ``model/gen_tables.py`` and committed.

Pipeline
========

Registers are named by stage. "After step s" means the register's content
once step s has happened. Steps are numbered from 0, the first step after the
core leaves its reset state. X_n is the symbol vector that the ``sym_in`` port
register captures at step n.

Input stage (``u_input``)
-------------------------

.. list-table::
   :header-rows: 1

   * - Register
     - After step
     - Content
   * - P (``sym_in`` port register)
     - n
     - X_n, 16 lanes
   * - S1 (one per slice, near the west edge)
     - n+1
     - ps_j = sum of I and of Q over lanes 4j..4j+3, 10-bit each
   * - S2
     - n+2
     - tone sample t_n = (sum of ps_j), 12-bit I and Q

The sums are exact, so no rounding or overflow can occur.

Pad and tone filter (``u_tone_filter``)
---------------------------------------

The filter is a symmetric FIR of ``TONE_TAPS`` = T taps, T from 4 to 16
(parameter, chosen after the first synthesis). It has U = ceil(T/2) unique
coefficients c_0 .. c_(U-1), each 12-bit two's complement in units of 2^-10,
where c_i weights taps i and T-1-i (the centre tap of an odd T once).

Ahead of the filter, the tone sample passes a pad of N_pad registers (24 bits
each), with N_pad = 14 - floor(T/2). The pad keeps zero walk-off at D = 24 for
every T (see Alignment below).

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - pad_1 .. pad_Npad
     - t delayed by 1 .. N_pad steps from S2
   * - d_0 .. d_(T-1)
     - the tap line; d_0 takes the last pad register (or S2 when N_pad = 0),
       and d_k takes d_(k-1)
   * - F1
     - a_i = d_i + d_(T-1-i) for i < floor(T/2), and a_c = d_c for the centre
       tap c = (T-1)/2 of an odd T; 13-bit I and Q
   * - F2
     - m_i = a_i * c_i, 25-bit I and Q
   * - F3
     - g_0 = sum of m_i for i = 0..min(3, U-1); g_1 = sum of m_i for i = 4..U-1
       (0 when U <= 4); 27-bit I and Q
   * - F4
     - y = sat_16((g_0 + g_1 + 32) >>> 6), 16-bit I and Q

The output therefore has a gain of 16 * (sum of all T coefficients) / 1024,
and rounds half up. After reset every coefficient c_i (i < U) is
floor(1024 / T), a moving average whose DC gain is
16 * T * floor(1024 / T) / 1024 (exactly 16 when T is a power of two); registers of
coefficients i >= U read 0 and ignore writes.

The filter output whose newest tap is t_n (from X_n) is in F4 after step
n + N_pad + 7, and it represents the tone at time n - (T-1)/2 (the group
delay).

PLL (``u_pll``)
---------------

The loop has six registers, one stage each for the NCO's own sine and cosine,
two for the complex multiply, one for normalisation, one for the loop filter
and one for the accumulators:

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - PD0
     - z = y (from F4); p = (cos, sin) of the table at i = θ[23:14], from ACC
   * - PD1
     - the four products zI*cos, zQ*sin, zQ*cos, zI*sin (24-bit);
       mag = (abs(zI) + abs(zQ)) >> 1 (16-bit unsigned)
   * - PD2
     - re = zI*cos + zQ*sin; im = zQ*cos - zI*sin (25-bit);
       lz = bit index of the leading one of mag (0 for mag <= 1); mag
   * - PD3
     - e = sat_16((im << 5) >>> lz), where abs(e) < 2^14 by bound, so the clip
       never acts; re_pos = (re > 0); mag
   * - LF
     - u1 = sh(E, k1), u2 = sh(E, k2), u3 = sh(E, k3), with E = e * 2^8
       sign-extended and sh(E, k) = (E + 2^(k-1)) >>> k for k >= 1 and E for
       k = 0, each kept as 24 bits
   * - ACC
     - r' = r + u3; f' = f + u2 + r; θ' = θ + f + u1 (old r, f and θ on the
       right, all modulo 2^24)

The phase error e is im = abs(z) * 127 * sin(φ) normalised by a power of two, so
it approximates the phase difference φ between tone and NCO in units of
2^-16 turn, within a factor that depends on the angle of z (between about 0.6
and 1.6). The loop gains are shifts k1, k2 and k3 (0 to 31) from the ring.
The shifts round half up rather than floor: with a floor, the rate term u3
at k3 = 16 steps down for any negative e but up only for e >= 256, and the
loop settles with a static error of about 0.7 degrees.

**Loop delay.** A tone sample that enters PD0 at step m gives its error in PD3
at m+3, in LF at m+4 and in θ at m+5; the first phasor at PD0 that includes it
is captured at step m+6. The loop delay is 6 cycles, within the limit of 7.
None of the six stages can leave the loop, so each is sized to close at SS in
one cycle.

**Start of the loop.** After a reset, θ, f, r, the LF registers and the lock
detector are zero, and the loop is held until PD3 holds an error computed
only from samples taken after the reset. With steps counted from 0, PD3 first
holds such an error after step N_pad + T + 10. LF updates at steps s >= L_LF
and ACC, the lock detector and the history recorder at steps s >= L_LF + 1,
with L_LF = N_pad + T + 11. (For T = 16, the chosen value, N_pad = 6 and L_LF = 33.)

**Lock detector.** At each step s >= L_LF + 1, the 8-bit counter lock_cnt
becomes min(lock_cnt + 1, 255) when abs(e) < LOCK.threshold and re_pos, else 0,
with e and re_pos taken from PD3 before the step. ``locked`` is
lock_cnt >= LOCK.length. A change of ``locked`` from 1 to 0 at step s, from
the lock counter falling, is a loss of lock; it lands in the history recorder
as a trigger right after that step (stamp s + 1). A change of LOCK.length
alone is not a loss.

**Default gains.** k1 = 4, k2 = 9, k3 = 16, threshold 1024 and length 64. The
model's tests show lock within 1,500 steps from a tone offset of 10^-4
turn per cycle with these gains.

Phase interpolator (``u_interp``)
---------------------------------

The interpolator turns the NCO's phase and frequency into one phase for each
symbol time k = 0..7::

   m_k = 16 k - 56 - 64 h - W          (units of 1/128 cycle; 9-bit signed)
   φ_k = θ[23:8] + ((f[23:8] * m_k) >>> 7)      (modulo 2^16, f[23:8] signed)

with h = 1 for even T (the half cycle of the pad) and 0 for odd T, and W the
programmable fractional delay (0 to 127).

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - I1
     - θ[23:8] and f[23:8], from ACC
   * - I2
     - θ[23:8]; bits 22:7 of the eight products f[23:8] * m_k, the only
       bits that reach φ_k
   * - I3
     - φ_0 .. φ_7
   * - I4 (one per slice, in the slice)
     - φ_2j[15:6] and φ_(2j+1)[15:6], the table indices

Delay line (``u_slice[j].u_delay``)
-----------------------------------

D is the applied DELAY register; a write below 16 stores 16, so D is always
16 to 127. Each slice has one 1R1W 128x64 macro that holds its four lanes of the port
register P. The write pointer wp advances by one at every step. At step s
the macro writes P (that is, X_(s-1)) at address wp(s) = s mod 128, and reads
address wp(s) - D(s) (mod 128), with D as applied for step s; the read
register R captures that word at step s+1. With D unchanged, R after step
n + D + 2 holds X_n.

The macro reads in every cycle. To make a gap invisible, the read address in
a cycle with ``adv_q`` low is the address presented in the last enabled
cycle (address 0 when no enabled cycle has passed since the reset), so the
macro reads the same word again and R (enabled by ``adv_q``) takes the right
word at the next step. With D from 16 to 127, the delay line
never reads and writes one address in the same cycle.

**Written-word check.** wc counts the words of X written since the reset: it
is 0 after reset, becomes min(wc + 1, 127) at every step s >= 1, and so equals
min(s, 127) after step s. A read at step s is valid when D <= wc before the
step. The valid bit travels with the word (R_valid, then through the
derotator stages), and an invalid word leaves the block as zero. A D raised
shortly after a reset therefore gives zeros, never words from before the
reset.

Derotators (``u_slice[j]``)
---------------------------

.. list-table::
   :header-rows: 1

   * - Register
     - Content
   * - T1
     - (cos, sin) of φ_2j and of φ_(2j+1); one table per symbol time, shared by
       both polarizations
   * - M1
     - for each lane: xI*cos, xQ*sin, xQ*cos, xI*sin (16-bit)
   * - M2
     - re = xI*cos + xQ*sin; im = xQ*cos - xI*sin (17-bit)
   * - M3
     - sat127(rnd(re)), sat127(rnd(im))
   * - O (``sym_out`` port register)
     - I = M3 re, Q = M3 im when the word is valid and the core is not in
       reset, else 0

Symbol X_n is in R and its phases in T1 after the same step, n + D + 2. It
reaches ``sym_out`` after step n + D + 6, so the latency is D + 6 steps
(30 steps at D = 24).

Alignment
---------

θ after step s is the loop's estimate of the tone at time
s - N_pad - 7 - (T-1)/2 (PD0 pairs it with that sample one step later). The
phase for X_n reaches T1 from θ after step n + D - 3, which estimates the
tone at time n + D - 10 - N_pad - (T-1)/2 = n + D - 24 + h/2. The term -64 h
in m_k takes the half cycle back. With the symbol times at (k - 3.5)/8 of a
cycle from the tone sample's centre, symbol k of X_n gets the tone's phase
at time n + (k - 3.5)/8 + (D - 24) - W/128. Zero walk-off is D = 24, W = 0,
and D = 16 to 127 with W = 0 to 127 cover walk-offs from -8.99 to +103
cycles.

Stage counts
------------

.. list-table::
   :header-rows: 1

   * - Path
     - Steps
   * - ``sym_in`` port register to ``sym_out`` port register
     - D + 6
   * - P to S2
     - 2
   * - S2 to d_0
     - N_pad + 1
   * - d_0 to F4
     - 4 (plus the group delay (T-1)/2)
   * - PLL loop (PD0 to PD0)
     - 6
   * - ACC to T1
     - 5

History recorder (``u_history``)
================================

The single-port 256x64 macro holds loop history. A record is the 64-bit word
{θ[23:8], e, f[23:8], mag} (bits 63:48, 47:32, 31:16, 15:0), taken from ACC
and PD3 before a step, and written at that step to address hp, which then
advances (mod 256). rc counts the records since the last arm (32-bit).

While the recorder is not frozen, a decimation counter dc decides
at each step s >= L_LF + 1: when dc is 0 a record is taken and dc becomes
HISTORY.decimation, otherwise dc decreases by one. So the first record is
taken at step L_LF + 1 and then one at every (HISTORY.decimation + 1)-th step.

A reset arms the recorder (arm stamp 0), and ``armed`` falls when a trigger
is accepted. A trigger (a ring command, or a loss of lock when HISTORY.trigger_on_loss is
set) is stamped with the step count; the first trigger after an arm counts,
and later ones are ignored. The post counter pc is loaded with HISTORY.post
when the trigger lands. With pc = 0 the recorder freezes at once; otherwise
each record taken afterwards decrements pc, and the record that brings it to
0 is the last before the recorder freezes. A frozen recorder takes no records
until it is armed again. A re-arm
clears hp, rc and the decimation counter, and is stamped. The core reads the
macro for the ring only while frozen, so the single port never sees a write
and a read in one cycle. A read while recording completes at once with the
flag "not frozen".

Resets
======

Each reset is asserted asynchronously and released through a synchronizer in
its own domain (three stages on ``clk``, two on ``ring_clk``). Other registers
use the synchronized reset synchronously, since ASAP7's scan flops have no
asynchronous reset. In test mode the reset pins bypass the synchronizers.
Datapath registers have no reset.

**Core reset alone** (``rst_n``). The PLL, pointers, counters, history control
and the core's copy of the configuration return to their reset values, and
``adv_q`` is forced low. At the reset's first ``clk`` edge the core raises a
level ("configuration needed") that crosses to the ring, and holds it until
a configuration has landed. When the reset ends, the core stays in its
reset state (``adv_q`` low, ``sym_out`` zero) until an apply from the
shadow registers has landed. Steps are counted from that point. The delay
macros keep their contents, but the written-word check makes every read
invalid until it has been rewritten, and the history macro keeps its
contents while hp and rc restart.

**Ring reset alone** (``ring_rst_n``). The ring registers return to their
defaults and the node forwards nothing while in reset. The core keeps running
on its own copy of the configuration until the next apply. The transfer
register that carries a configuration to the core has no reset, so a ring
reset can never change it while the core loads it.

**Both.** After power-up either reset may end first. The core's
"configuration needed" level stays high until a configuration lands, and the
ring side starts an apply whenever it sees that level with no apply in
flight, so the order of the releases does not matter.

Configuration and crossings
===========================

The ring writes configuration into shadow registers in the ring domain. An
apply copies them into the transfer register, which then stays unchanged
until the core has acknowledged it, and flips a request toggle. The core
synchronizes the toggle (three stages), loads every configuration register
at once from the transfer register at a clock edge, stamps the apply with the
step count, and flips an acknowledge toggle back (two stages into
``ring_clk``). Because the load happens on the ungated clock, it falls between
two steps, and the step counted as s uses the new configuration when the
stamp is s.

An apply that arrives while one is in flight is recorded in one flag. When
the acknowledge arrives, the ring side copies the shadow registers again and
starts one more transfer, so consecutive applies merge and the last one
always takes effect.

Both ends of every toggle pair are cleared by either reset, and each side
closes its end while its own reset or the other side's is active. The ring
side combines both resets into a link reset, held one ring cycle longer,
which reaches the core through a three-stage reset synchronizer. Request
toggles are cleared from the second ring cycle of a link reset, and
acknowledge toggles at the core's first edge, so neither side reopens before
the other's toggles have settled at 0, whatever the length of the reset
pulse.

Core-side words (status, counters, stamps and history words) are fetched by a
posted request and read later from ring-domain registers with a ready flag.
A fetch while the core is in reset completes at once with the flag "core in
reset". Crossing data is bounded by ``set_max_delay -ignore_clock_latency`` of
one destination period, with ``set_false_path -hold``.

Test
====

Full scan with ASAP7 ``SDFH`` flops, whose chains invert. There are eight
chains: 0 to 6 on ``clk``, balanced by length, and 7 on ``ring_clk``. Chains are
stitched by placement after a first global placement. The synchronizers'
flops stay out of the chains. The scan ports are declared in the RTL with
outputs tied low.

Floorplan
=========

Symbols flow from west to east, so the floorplan is cut into four
horizontal bands, one per slice, with lane 0 at the south end of the west
and east edges. The four delay macros stand in one column near the west
core edge, one in each band, at R0 so that their pins face west. West of the
column a strip holds the input port registers, the partial sums and room for
hold buffers in front of the macro pins; it is sized from what it holds
(about 9 um). The tone path (final sum, filter, PLL, interpolator) is placed
in the middle of the core, so that the phase fan-out to the eight tables is
at most half the core's height, and each slice's tables and derotators fill
its band east of the middle, with the output registers along the east edge.
The history macro sits at the north edge near the middle, mirrored so that
its pins face east towards the ring node under the ring pins. ``adv_en`` and
``clk`` enter at the middle of the north edge, and the enable tree runs down
the middle with a branch into each band.

The outline is sized at 56% starting utilization from the synthesized,
scan-mapped cell area plus the macros, with the height about 1.4 times the
width. At RTL freeze the scan-mapped cells take 5,478.4 um2 and the five
macros 1,825.8 um2 (4 x 280.9 + 702.2), so 56% gives a core of
(5,478.4 + 1,825.8) / 0.56 = 13,043 um2. With the height 1.4 times the width
that is 96.5 x 135.1 um; rounded up to whole sites (0.054 um) and rows
(0.27 um) the core is 96.55 x 135.27 um (1,788 sites, 501 rows, 13,060.6 um2,
aspect 1.401). A 1.08 um margin on every side makes the die 98.71 x
137.43 um, 13,566 um2. The four delay macros abut in one column,
4 x 33.6 = 134.4 um, which just fits that height.

Signals route on M2 to M7 (M1 holds the cells' pins and rails), and M8 and
M9 carry power only. The power grid has M1 and M2 rails, M5 and M6 straps,
and M7, M8 and M9 straps up to the block's power pins on M9. The M9 pins
keep a 21.6 um pitch for the hub's grid to continue, and M8 runs at half
that pitch. Over each macro, paired M5 straps every 1.08 um and M7 straps
take the macro's current straight up to M8, since the four delay macros
draw over half of the block's current.

Clock trees
-----------

The tree builder makes both trees, with LVT buffers, a BUFx16f root and
wires estimated as M5. ``make reports`` gives their structure and
insertion on the final layout (``build/flow/reports/clock_trees.txt``). On
the layout of commit 763241f:

.. list-table::
   :header-rows: 1

   * - Clock
     - Stages
     - Cells
     - Insertion at SS, min / mean / max (ps)
     - At FF (ps)
   * - ``clk``
     - 6
     - root BUFx16f at the core centre, 6 and then 65 trunk buffers,
       101 ICGx1 gates at stage 4 or 5 with a BUFx16f behind most of them,
       537 leaf buffers (mostly BUFx6f, about 10 registers each)
     - 215.0 / 221.1 / 228.5
     - 123.1 / 127.5 / 136.0
   * - ``ring_clk``
     - 3
     - root BUFx16f, 6 buffers, 38 leaf buffers
     - 111.3 / 114.8 / 116.2
     - 65.4 / 67.1 / 68.6

The memories' clock pins are hung on the ``clk`` tree after it is built,
each behind its own BUFx12f on the tree net that clocks it nearest 50 ps
ahead of the registers. They reach 166.5 ps at SS and 98.1 ps at FF, so
their lead is 55 ps and 29 ps.

The farthest ``clk`` register lies 176 um from the pin, along the tree
205 um. With M5 wire and about 30 ps a stage, five stages and 20 ps of
wire would reach it, which is 170 to 180 ps at SS. The tree has six,
because the root stands at the core's centre, 60 um from the pin, and
every register is one stage deeper behind its clock gate. Sixteen settings
of the builder were tried on the layout of r06 (cluster size and diameter,
buffer distance, root and buffer sizes, stronger gates, clock layers M6 and
M7, a buffer at the pin, and removing the buffers behind the gates). None
lowered the mean by more than 6 ps without raising the skew, and the best
one (clusters of 32 within 40 um) gained 2.9 ps for 4.8 ps more spread, so
the stock tree stands. The 40 to 50 ps that five stages would save needs a
trunk of the flow's own, from the pin down the middle of the core, which
has not been tried. The hub balances eight copies against the insertion
that the Liberty models give.

Cells by unit
=============

The synthesized netlist is flat, and only its registers keep the name of
their unit. To count cells by unit, ``make unit-report`` runs the synthesis
twice more outside ``build/synth``, with the same RTL, libraries, excluded
cells, constraints and settings. The first run is flat and gives
``build/synth/pnc.v`` again, byte for byte. The second keeps every module,
still optimises logic across the module borders, and then gives each cell
back to the module that it came from. Kept modules change the names, so
this run reads the constraints with the unit paths renamed, and it stops if
any constraint matches nothing. The figures below come from that
second run (``make unit-report THREADS=4`` at commit 2276f1d, with
``TONE_TAPS`` = 16), and ``build/units/units.csv`` holds them. The tables'
figures are written by ``doc/unit_table.py`` from that run.

The planned cells are the plan's budget by unit, made before the first
synthesis. The tone filter was planned at 8 taps with about 1,800 cells for
each further pair, which gives 14,200 at 16 taps, and each slice takes a
quarter of the rows for the delay-line control, the eight tables and the
sixteen derotators. The ring node's figure includes the core end of the
crossings, so it covers ``u_ctrl`` as well. Area is the cell area before the
scan swap, without the memories.

.. list-table::
   :header-rows: 1

   * - Unit
     - Instance
     - Planned cells
     - Synthesized cells
     - Area (um2)
     - Ratio
   * - Input stage
     - ``u_input``
     - 2,500
     - 783
     - 164.8
     - 0.31
   * - Tone filter
     - ``u_tone_filter``
     - 14,200
     - 8,124
     - 1,183.8
     - 0.57
   * - PLL
     - ``u_pll``
     - 6,000
     - 3,230
     - 444.7
     - 0.54
   * - Phase interpolator
     - ``u_interp``
     - 2,500
     - 2,125
     - 303.2
     - 0.85
   * - Slice 0
     - ``u_slice[0]``
     - 7,000
     - 4,449
     - 606.4
     - 0.64
   * - Slice 1
     - ``u_slice[1]``
     - 7,000
     - 4,449
     - 606.4
     - 0.64
   * - Slice 2
     - ``u_slice[2]``
     - 7,000
     - 4,449
     - 606.4
     - 0.64
   * - Slice 3
     - ``u_slice[3]``
     - 7,000
     - 4,449
     - 606.4
     - 0.64
   * - History
     - ``u_history``
     - 800
     - 423
     - 65.4
     - 0.53
   * - Ring node
     - ``u_ring``
     - 3,200 with ``u_ctrl``
     - 1,693
     - 266.7
     - 0.81 with ``u_ctrl``
   * - Core control
     - ``u_ctrl``
     -
     - 887
     - 159.4
     -
   * - Top-level glue
     -
     -
     - 1,151
     - 61.4
     -
   * - Total
     -
     - 57,200
     - 36,212
     - 5,074.9
     - 0.63
   * - Flat netlist of the same synthesis
     -
     -
     - 35,739
     - 5,045.1
     - 0.62

The two runs agree on the registers of every unit, and the report fails if
they don't, or if their totals differ by more than 3%. Here the kept run has
473 cells (1.3%) more than the flat netlist, and nearly all of them are in
the slices. The synthesis builds the four identical slices once, with the
ports of the RTL and for the worst timing of any of their places, so no logic
crosses a slice border. The borders cost timing as well: the kept run misses
the clock by 38 ps in its own estimate, where the flat run meets it.

As a check on the flat netlist itself, the report also gives each of its
gates to the units whose registers the gate feeds, in equal shares where it
feeds several. That puts 4,259 to 4,375 cells in each slice, about 150 fewer
than the kept run, and agrees with the kept run within 2% for the tone filter
(8,120) and the PLL (3,293). It gives the smaller units more, because it
hands the inverters and shared gates at their borders to the units that read
them.

The top-level glue is mostly inverters (992 of its 1,151 cells). The
flip-flops have an inverted output only, and the inverters that restore
register values at the module borders are left at the top: 256 at the
outputs of the input stage, 228 at those of the core control, 216 at the
ring node's and most of the rest at the history, the PLL and the
interpolator. The other cells are the tie cells of the scan outputs and
about 150 gates that were merged across the borders of the core control, the
PLL and the tone filter.

Inside the slices, the trace of the flat netlist splits the cells by the
plan's rows:

.. list-table::
   :header-rows: 1

   * - Part of the four slices
     - Planned cells
     - Cells in the flat netlist
     - Ratio
   * - Delay-line control and read registers
     - 1,000
     - 877
     - 0.88
   * - Sine/cosine tables with their index and output registers
     - 5,000
     - 2,873
     - 0.57
   * - Derotators and output registers
     - 22,000
     - 13,434
     - 0.61

Why every unit came in under its estimate
-----------------------------------------

Most of the difference is in the arithmetic, which the synthesis builds from
full-adder cells. One such cell adds three bits and counts once.

- The derotators multiply 8-bit symbols by 8-bit sines and cosines. A
  derotator comes to about 780 cells with its 114 flops, against about 1,375
  planned for one derotator with its share of the output register.
- Each sine/cosine table is a quarter wave of 257 seven-bit values, folded
  by the quadrant. The smooth function reduces to about 330 gates, so a table
  with its 26 index and output flops takes about 360 cells, against 625
  planned.
- The tone filter's pre-adders fold the sixteen taps onto eight
  coefficients, so it has sixteen 13 x 12 multipliers (1,459 of its cells are
  full adders). A further pair of taps costs about 940 cells, half the plan's
  1,800. The filter has more flops than planned (1,276 against 400 at
  8 taps), because the pad and the tap line hold 22 samples of 24 bits and
  every product is registered.
- The PLL's phase detector multiplies 16-bit samples by 8-bit phasors, and
  its loop gains are shifts, which keeps it near half its estimate. The phase
  interpolator, with eight 16 x 9 products, comes nearest to the plan (0.85).
- The input stage is mostly its 360 flops, and its sums of four 8-bit lanes
  need only 232 full adders.
- The history, the ring node and the core control are registers and
  multiplexers. The kit's AND-OR cells (AO32, AO332 and the like) take a
  multiplexer bit together with its enable in one cell.

The design has 5,971 flops against 6,500 planned. Its gates are larger on
average than the plan assumed (0.111 um2 against 0.09), and its flops
smaller before the scan swap (0.29 um2 against 0.36), so the cell area comes
nearer the plan than the count does: 5,045 um2 against 6,300 um2 (0.80).

From the estimate to the placed cells
-------------------------------------

The requirements give about 50,000 placed cells as an estimate. The plan
broke that figure down by unit before any RTL was written. Its budget adds up
to exactly 50,000 cells with 6,500 flops, with the tone filter at 8 taps, and
its area model (0.36 um2 for a flop, 0.09 um2 for a gate) sized the first
floorplan. The plan left ``TONE_TAPS`` to be set within 4 to 16 after the
first synthesis, to come nearest that count.

The first synthesis (r01) gave 30,094 cells at 8 taps, 40% under. Since each
further pair of taps adds only about 940 cells, even 16 taps, the most that
the architects accept, stays short. The synthesis now gives 35,739 cells,
where the plan's own figures would give 57,200 at 16 taps. The shortfall is
spread over every unit, as the tables above show, so no single estimate
explains it.

Layout then adds buffers and tie cells. The layout in ``build/flow``, built
from the same synthesized netlist, has 40,904 placed cells as the flow's
report counts them, without taps, fill and the memories:

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
   * - Synthesized (flat netlist)
     - 35,739
   * - Hold buffers
     - 2,653
   * - Buffers and inverters from timing repair
     - 1,066
   * - Clock-tree buffers
     - 675
   * - Port buffers
     - 636
   * - Tie cells, most of them at constant pins of the delay memories
     - 266
   * - Scan-output gates
     - 8
   * - Synthesized cells removed by repair and scan stitching
     - -139
   * - Placed
     - 40,904

That is 0.82 of the 50,000 in the requirements.

Budgets
=======

.. list-table::
   :header-rows: 1

   * - Budget
     - Figure
     - Derivation
   * - ``sym_in`` pin to port register
     - 464 ps before OCV
     - 888.9 - 400 (input delay) - 25 (uncertainty)
   * - ``adv_en`` pin to ``adv_q``
     - 374 ps before OCV
     - 888.9 - 490 - 25
   * - ``adv_q`` to every enable
     - about 620 ps
     - 888.9 - 25 - 70 (clock to output) - 50 (enable setup) - 80 (early
       clock of the gates) - 45 (OCV); the SRAM enables, whose clocks lead,
       have about 640
   * - port register to ``sym_out`` pin
     - 509 ps before OCV
     - 888.9 - 355 - 25
   * - port register skew
     - 30 ps of the mean
     - the lesser of 5% of the period (44 ps) and 30 ps, as sign-off holds
       ASAP7
   * - ring ports
     - 2.0 ns in, 2.0 ns out
     - of the 5 ns ring period, less 150 ps uncertainty
   * - PLL loop delay
     - 6 cycles
     - one stage each for the table, two for the multiply, one for
       normalisation, the loop filter and the accumulators; the limit is 7
   * - hold margin kept for the hub
     - at least 6 ps at FF
     - the repair keeps 5 ps over the 8 ps uncertainty; flat timing of a
       hub has read hold inside an ASAP7 block 4 to 6 ps worse than the
       block alone. Run r07 leaves 7.5 ps (the ring inputs), which
       suffices, and the hub's own wire into those inputs adds to it
   * - static IR drop
     - 3% per rail
     - at the block's M9 pins, with 4 mW for each 1R1W macro and 3 mW for
       the history macro; the hub's own grid drop comes on top

Release 1.1: output squelch
===========================

Release 1.1 zeroes the block's output while the PLL is out of lock, when the
hub sets LOCK[24] ``squelch``. The interface description gives the register
bit and the step rule. Release 1.0 is signed off and placed in the hub, so
1.1 is made as an ECO on 1.0's final routed database: 1.0's RTL, testbench
and flow stay as they are, and ``make`` still rebuilds 1.0 bit for bit. The
RTL, model and testbench changes are patches in ``eco/`` that ``make``
applies to a copy, and the patched RTL is synthesized only to prove the
ECO's netlist equal to it.

Function
--------

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Loads
   * - ``u_ring.shadow_squelch``
     - ``ring_clk``
     - 0 (ring reset)
     - payload bit 24 on a write to LOCK
   * - ``u_ring.xfer_squelch``
     - ``ring_clk``
     - none
     - ``shadow_squelch`` when an apply starts, with the other transfer
       fields
   * - ``u_ctrl.cfg_squelch``
     - ``clk``
     - 0 (core reset)
     - ``xfer_squelch`` at the configuration load
   * - ``u_pll.locked_delay[0..2]``
     - ``clk``, gated like ``lock_cnt``
     - 0, not locked (core reset)
     - ``locked``, then each the one before, at every step

Each slice's ``sym_out`` register loads zero when its word is not valid,
when the core is in reset, or, new in 1.1, when ``cfg_squelch`` is 1 and
``locked_delay[2]`` is 0.

**Why three steps.** ``locked`` in the cycle that ends with step k compares
lock_cnt after step k - 1. The word that leaves at step m was rotated by θ
after step m - 9 (Alignment), whose error reaches PD3 at m - 5 and lock_cnt
at step m - 4 (Loop delay: PD0 pairs θ with its tone sample one step later,
and PD3 holds the error three steps after PD0). The first ``locked`` that
includes that error is the one of the cycle ending with step m - 3, which
``locked_delay[2]`` holds in the cycle that ends with step m. With fewer
stages the decision would lead the phase: a single bad phase would zero
good words and let the bad word pass.

The squelch term reaches ``sym_out`` only, so the PLL, the lock detector, the
history recorder, the delay line and the ring latency are those of 1.0. The
ID reads 0x504E4302, and a LOCK read returns bit 24; with squelch at 0
nothing else differs from 1.0.

The ECO
-------

The stage ``eco/squelch.tcl`` runs on 1.0's final database and finds every
object it changes by its name in 1.0's netlist:

- Ring node: the new shadow and transfer bits copy the load logic of LOCK's
  bit 16 and of its transfer bit, with payload bit 24 and the new bit in
  place of theirs. A small decode of the flit input register (valid,
  operation, node against ``ring_node_id``, address 0x00 or 0x07) changes
  the read data at the D pins of ``ring_out_data`` bits 0, 1 and 24: the ID's
  two low bits and the squelch read-back.
- Core: ``cfg_squelch`` copies the load logic of ``cfg_lock_length[0]``.
  Synthesis merged 1.0's ``locked`` into its loads, so the flat netlist has
  no net of that name; an 8-bit comparator of ``lock_cnt`` and
  ``cfg_lock_length`` gives it again,
  carried in three flops beside ``lock_cnt`` on its gated clock. One gate
  near the PLL forms ``cfg_squelch`` and not ``locked_delay[2]``, and one gate
  per slice adds it to the keep term at the root of its buffer tree, ahead
  of the 64 leaves that zero ``sym_out``.
- Scan: the two ring flops are appended to chain 7, and the four core flops
  one each to the four core chains whose ends lie nearest, so no core chain
  grows by more than one. Chains 0 to 6 stay within one flop of each other.
  The lengths and the end-to-end inversion of every chain after the ECO
  are in the integration notes; the scan shift simulation traces them
  from the ECO's layout.

The estimate is 70 cells: about 30 in the ring node (two flops, their load
logic, a decode of about 20 cells and three gates at the read data), and
about 35 in the core (four flops, the comparator of about 16 cells, three
reset gates, the squelch gate and four keep gates), with a few buffers on
the long nets. The sign-off goals allow twice that, no start cell moved,
and 300 nets routed again. Run r09 added 64 cells (six flops, 48 gates and
ten buffers at the ends of the long scan hops) and routed 134 nets again.

Every start cell (1.0's instances other than fillers, the memories
included) keeps its place, orientation and size: the stage locks the routed
cells, removes fillers, legalizes the new cells alone and fills again. A
repair may add buffers but resizes no start cell. The power grid and the
pins are not touched, so the LEF of 1.1 equals that of 1.0. Only nets whose pins changed are routed again, and repair touches
only what the change needs. The ECO's own sign-off configuration
(``signoff/pnc_eco.toml``) holds the same limits as 1.0, and its frozen
check keeps ports, pins and their order, the outline, the placement of every
start cell and the clock tree, whose only new sinks are the six new flops.

Timing
------

The longest new path is ``locked_delay[2]`` (north-east, beside the PLL)
through the squelch gate, about 100 um of wire to each slice's keep gate,
the keep tree and the leaf NOR into ``sym_out``: about 0.5 ns against the
0.85 ns that the SS corner leaves after uncertainty. The decode and the
read-data gates sit in the 5 ns ring domain. ``xfer_squelch`` to
``cfg_squelch`` is a crossing like every other transfer bit, inside the same
qualified scheme and bound.

Release 1.2: power recovery, a new layout of release 1.1
=========================================================

Release 1.2 is a new implementation, from synthesis to GDS, of release
1.1's RTL, with the floorplan as the Floorplan section draws it and a clock
tree of the flow's own. The function, the registers and the testbench are
1.1's. It is a drop-in replacement for 1.1: the hub swaps the views of a
placed 1.1 block for those of 1.2 without moving a pin or rebalancing its
clock tree. The layout runs from 1.1's synthesized netlist, with the same
synthesis settings, in its own folder (``build/r12``) with its own
settings and stage scripts (``relayout/``), so 1.0 and 1.1 rebuild
unchanged.

Outline
-------

The die and core are 1.1's, taken as fixed numbers: 1,788 sites by 501
rows, a 1.08 um margin, 98.712 x 137.43 um. The netlist is not used to
size them, so the pins and the outline stay where the hub placed them. The
scan-mapped cells take 5,478.6 um2 and the macros 1,825.8 um2, so the
starting utilization is (5,478.6 + 1,825.8) / 13,060.6 = 55.9%. Macro
places, keep-outs and pins are 1.0's.

Units and membership
--------------------

A cell belongs to the unit whose name it carries. Three groups of
registers follow their data instead of their name:

.. list-table::
   :header-rows: 1

   * - Registers
     - Unit
     - Reason
   * - ``u_input.u_tone`` (the final sum S2)
     - tone path
     - it feeds the tone filter only
   * - ``u_ctrl.cfg_coef``
     - tone filter
     - the filter's products read it
   * - ``u_ctrl.cfg_gain_k*``, ``cfg_lock_threshold``, ``cfg_lock_length``
     - PLL
     - the loop filter and lock detector read them
   * - ``u_ctrl.cfg_frac_delay``
     - interpolator
     - the interpolator reads it
   * - ``u_ctrl.cfg_decimation``, ``cfg_post``, ``cfg_trigger_on_loss``
     - history recorder
     - the recorder reads them
   * - ``u_ctrl.cfg_delay``
     - input strip
     - the four delay-line controls, which sit in the strip, read it
   * - ``u_slice[j].u_delay.read_data``, ``read_valid``, ``word_valid`` and
       their clock gate
     - slice j
     - the read data goes to the slice's derotators

The rest of each delay line (its pointers and the memory's address and
enable logic) is the delay-line control ``delay_j``; it faces the memory's
pins from the strip, as in 1.0. ``u_ctrl.cfg_squelch`` is read by all four
slices and stays with the control. A gate without a unit name takes the
unit of most of its neighbours on nets of up to 16 pins, wave by wave from
the registers, as the unit picture of 1.0 does; clock tree cells belong to
no unit. ``relayout/units.tcl`` holds this rule, and the floorplan and the
region check both use it.

Regions
-------

Each region is sized from release 1.1's placed cells by unit (the unit
map on 1.1's final layout, with its scan flops, port and hold buffers and
repair cells) at about 63% local density. The strip's width is set by the
delay column, so it is sparser.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
     - 1.1's cells (um2)
     - Box area (um2)
     - Density
   * - strip
     - input, delay_0 to delay_3
     - 1.08, 1.08 to 8.27, 136.35
     - 339
     - 972.6
     - 35%
   * - tone
     - final sum, tone filter, PLL, interpolator
     - 20.632, 15.00 to 66.30, 93.70
     - 2,219
     - 3,594.1
     - 62%
   * - slice_0 to slice_3
     - one slice each
     - x 66.30 to 97.632; y 1.08, 32.40, 63.70, 95.00, 126.30
     - 632 to 638
     - 981 to 1,013
     - 63 to 65%
   * - north
     - history, ring node, control
     - 47.00, 126.30 to 97.632, 136.35 and 47.00, 93.70 to 66.30, 126.30
     - 584
     - 1,138.0
     - 51%

The tone path sits in the middle of the core, west of the slices, with the
PLL at its north end. The north region reaches down beside the history
memory to the tone path's top, because the history recorder and the status
readback take the PLL's state at every step. Each slice's band lies east of
the tone path in lane order from the south, with its output registers along
the east edge.

The regions are fences for the global placement (inclusive regions with a
group of each region's cells). They are taken off once it is done: the
detailed placer keeps every cell that joins no group out of all regions,
so the port, repair, hold and clock buffers that come later would be pushed
into the few gaps between them (run r13). Legalizing moves a placed cell
only a little, so the units stay inside. The region check
(``make check-regions``) counts, for every unit, its cells whose centre
lies in the unit's region, and fails below 90%.

Clock tree
----------

``relayout/clock_tree.tcl`` builds ``clk`` in two parts, finding every
sink by query:

1. The trunk. The root buffer (BUFx16f) stands below the clock pin, and
   drives the trunk down the middle of the core to two half buffers
   (BUFx16f), one for each half of the core, each at the mean place of the
   branch buffers that it drives.
2. The branches. Each region's clock gates, and stand-in buffers that take
   the place of a gate for the ungated registers (at most 48 registers to a
   stand-in, grouped by place), are split by place into groups of at most
   six, and each group gets a branch buffer (BUFx16f) at its mean place.
3. The leaves. The tree builder builds from every gate and stand-in to its
   registers. The root buffer that it puts behind each gate is removed, so
   every register sits one leaf buffer behind its gate, and every clock gate
   takes a size from ICGx1 to ICGx5.
4. The balance. Every gate and stand-in is tried at each of its sizes and
   with its leaf buffers a size smaller or larger, all at once, which changes
   only the registers behind it. The aim is the earliest time that every
   group can reach within 4 ps with its sizes and up to two delay cells
   (BUFx2, HB1 to HB4), and each group takes the smallest sizes that bring it
   nearest the aim, with a delay cell at its input where sizes alone do not.

The trunk's nets route on M6 and M7. The memories hang on a memory trunk
buffer beside the root, each behind its own BUFx24 at its pin edge, so that
they are clocked about 50 ps ahead of the registers, as in 1.0. ``ring_clk``
keeps its tree from the tree builder.

The stages follow from the distances and the buffers' delays. A BUFx16f
that drives up to six loads over 40 to 50 um takes about 35 ps at SS, and
10 to 15 ps of wire come before it; a gate or a leaf that drives about 20
pins within 15 um takes about 35 ps with 2 ps of wire. From the root to a
register there are five cells (root, half, branch, gate, leaf), so the tree
takes 5 x 35 + 35 = 210 ps at SS from the root's input. The registers
farthest from the pin lie 180 um from it; five stages cover that with
buffers 40 to 60 um apart, and a sixth would only add delay and power.

The insertion at the pin is part of the hand-off. The hub balances its tree
and its interface timing against the block's Liberty views, so the root
stands where the clock pin's load equals 1.1's (9.55 fF at SS), which in
1.1 came from a 60 um wire to a root at the core's centre. This wire is the
common delay at the root, about 18 ps with the hub's driver. The ring
clock's root is moved in the same way, to 1.1's 7.23 fF, and keeps 1.1's
BUFx16f.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Logic power at TT on the workload (power less the memories' share)
     - 24.7 mW
     - at most 23.2 mW
   * - Clock network power at TT
     - 6.25 mW
     - at most 5.0 mW
   * - ``clk`` insertion, min and max, in the Liberty views at SS and FF
     - 117.8 / 195.2 ps SS, 73.4 / 120.4 ps FF
     - within 10 ps of 1.1's
   * - Interface arcs in the Liberty views
     - 1.1's views
     - none worse than 1.1's by more than 5 ps
   * - ``clk`` pin capacitance
     - 9.55 fF SS
     - within 1 fF of 1.1's
   * - ``ring_clk`` insertion, min and max, in the Liberty views at SS and
       FF
     - 82.9 / 92.3 ps SS, 51.6 / 57.2 ps FF
     - within 5 ps of 1.1's
   * - ``clk`` skew at SS, own measure (``make r12-reports``)
     - 13.5 ps
     - at most 15 ps
   * - Setup slack at SS, both modes
     - +36.0 ps
     - at least +20 ps
   * - Hold slack at FF
     - +7.5 ps
     - at least +6 ps (the hub's budget)
   * - Static IR drop
     - 1.05%
     - at most 1.05%, the block's share in the integration notes
   * - Cell area
     - 5,870 um2
     - not above 1.1's
   * - Hold cells
     - 1,634 (991 at input ports)
     - fewer
   * - Unit regions
     - none
     - at least 90% of each unit's cells inside its region
   * - Every limit of 1.0, die area included; pins, pin order and outline
     - met
     - met, and unchanged from 1.1

The ring clock's insertion is held to the interface arcs' 5 ps rather
than the 10 ps that ``clk`` gets. In the hub the ring runs from each copy's
ring output to the next copy's ring input, so a change in ``ring_clk``'s
insertion moves every arc of that chain, and the ring inputs hold the
block's smallest hold margin (+7.5 ps at FF, run r07). Release 1.2 misses
this bound at SS by 1.2 ps (6.2 ps off 1.1's, run r17), and is within it
at FF. The miss stands in ``signoff/pending`` under the same row as the
interface arcs (``pnc_12.handoff_liberty``).

The sign-off configuration ``signoff/pnc_12.toml`` holds the figures that
sign-off measures as goals (logic and clock power, IR drop, cell area,
setup and hold); its frozen check keeps 1.1's ports, pins, pin order and
outline. The own checks cover the rest: the regions, the Liberty views
against 1.1's (``make check-handoff-liberty``), and the skew and hold cells
in ``make r12-reports``.

An input's minimum delay of 0 counts from the registers' mean early clock
arrival, while its port register captures on its own late arrival. Every
input therefore misses hold by the clock's early-to-late spread, about
40 ps at SS, plus the uncertainty and the hold time, less the input path;
``build/r12/flow/reports/8_input_hold_before.rpt`` keeps the worst such
paths from before any repair. The port hold cells can only shrink through
an earlier clock at the port registers, which the skew target leaves no
room for, or through the cells chosen. Hold repair at global routing also
pads paths that the routed layout does not need, mostly at the memory
inputs, whose long clock wires read late on the estimate. Release 1.2's
last stage (``relayout/eco.tcl``) therefore takes such cells out on the
routed layout where at least 14 ps of hold remain through them, at both
corners and in both modes, and keeps those on paths from the input ports,
which set the hold time that the hub sees.

Release 1.3: area derivative, release 1.1 in a smaller outline
==============================================================

The hub carries eight copies of the block, so its die is paid for eight
times. Release 1.3 is release 1.1's function in an outline sized at 65%
starting utilization, 13.8% less die than 1.0 to 1.2. It is a new
implementation from 1.1's synthesized netlist (``build/eco/synth/pnc.v``)
to GDS, with 1.2's methods (unit regions by the membership rule, the
designed ``clk`` tree) derived again for the new distances. It is not a
drop-in for 1.1 or 1.2: the hub places its copies anew from 1.3's LEF and
times them with 1.3's views. Ports, pin order, registers and function are
1.1's. The layout's scripts and settings are in ``r13/``, its build folder
is ``build/r13``, and ``signoff/pnc_13.toml`` signs it off.

Outline
-------

The outline is fixed as numbers and is not sized again from a netlist.
The scan-mapped cells take 5,478.6 um2 and the macros 1,825.8 um2, and
(5,478.6 + 1,825.8) / 0.65 = 11,237 um2 of core. With the height about 1.4
times the width in whole sites (0.054 um) and rows (0.27 um), the core is
1,660 sites by 464 rows, 89.64 x 125.28 um (11,230.1 um2, 65.04%, aspect
1.398). A 1.08 um margin makes the die 91.80 x 127.44 um, 11,699 um2. One
more row or site would break the die area limit of 11,700 um2, which is why
the counts stay fixed.

Memories
--------

Each delay memory (8.36 x 33.6 um) has all its signal pins on its long
west edge, on M4, with M1 to M3 blocked over it. It must stand, at R0 or
MX, so that its pins face west. At R90 its pins would face north or south,
where horizontal M4 cannot reach them, and its M4 supply bars would run
beside the memory grid's M5 straps, the case that left over 800 routing
faults along the delay column in 1.0. Four standing memories take 134.4 um
against 125.28 um of core, so only three fit in one column.

Each memory is written from the input strip and read by its own slice.
The strip follows the input pins along the west edge, lane 0 at the south,
so the memories keep one column and the question is which one leaves it.
We keep slices 3, 2 and 1 in the column, flush with the north edge (y
25.54 to 126.34), and move slice 0's memory into a second column at the
south edge, one keep-out pair east of the first (x 19.97 to 28.33, y 1.10
to 34.70). Its pins then face the ground under the first column, where
slice 0's lanes enter, so that ground becomes the strip's foot and slice
0's writes stay as short as in 1.2. At the north end the second column
would meet the history memory, which stays under the north edge beside the
ring node; at the south end it stays 49 um clear of the history memory's
keep-out. The history memory stands against the first column's keep-out
(x 19.98 to 36.70, y 84.34 to 126.34), mirrored so that its pins face
east, towards the north region. The strip is narrowed from 1.2's 9.18 um
to 6.48 um (4.5 um of rows west of the keep-out): per band it holds 64
port registers, 20 partial-sum registers and the memory's input buffers,
about 85 um2, which fills 4.5 um over a band at about 56%. Every memory
moves by less than a track pitch so that its pins lie on the M4 tracks, and
M5 is closed over each pin column as in 1.0.

The distances that follow, each against the 889 ps cycle (slack at SS on
extracted wires of run r21, from ``r13/distances.tcl``):

.. list-table::
   :header-rows: 1

   * - Connection
     - Bound from the floorplan
     - Longest on the layout (r21, 1.2 in r16)
     - Worst setup slack
   * - Strip to a delay memory's write pins, column
     - 6.5 um across and up to 38 um along the pin edge, about 45 um
     - 50.3 um (1.2: 27.5 um)
     - +383 ps
   * - Strip's foot to slice 0's write pins
     - 19 um across and 34 um up, about 53 um
     - 12.9 um (1.2: 13.2 um)
     - +428 ps
   * - A memory's read pins to its slice's first register
     - from x 7.6 to the slice region's far side at x 90.7, and up to the
       band's height, about 115 um
     - 95.3 um (1.2: 84.0 um)
     - +607 ps
   * - ``adv_q`` to the farthest memory enable
     - from the middle of the north edge to slice 0's enable, about 140 um
     - 81.5 um (1.2: 126.1 um)
     - +313 ps
   * - Phase to the farthest table index register (last driving cell)
     - half the core's height at most, about 60 um
     - 28.8 um (1.2: 41.1 um)
     - +677 ps

The longest write distance belongs to the shared write enable, whose
driver serves three memories. No path along these connections comes
within 300 ps of the cycle, so the arrangement costs no timing: the binding
paths stay inside the tone path and the slices, as in 1.2.

Pins
----

Pins keep their sides and their order: ``sym_in`` on the west edge and
``sym_out`` on the east edge, lane 0 at the south, spread evenly over the
core's height (256 pins over 125.28 um, 0.49 um or about ten M4 tracks a
pin); ``rst_n``, ``adv_en`` and ``clk`` in the middle of the north edge and
the ring ports from 4.32 um east of the middle to 2 um short of the
north-east corner; the test ports on the south edge, 10 um either side of
the middle, as in 1.0. ``r13/floorplan.tcl`` finds every port by name
pattern, places each group in bit order, and stops if any port is left
without a place. The frozen check of ``pnc_13`` compares ports and pin
order with release 1.1's final DEF.

Regions and density
-------------------

Each region holds its units' cells as 1.2 placed them (the unit map of
1.2's final layout, 5,809 um2 with the clock tree and the cells of no
unit). The boxes follow the memories' keep-outs and tile the ground, except
eight rows along the south edge under the tone path, which the placer needs
for the 130 cells of no unit.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Box (um)
     - 1.2's cells (um2)
     - Box area (um2)
     - Density (1.2)
   * - strip
     - input, delay_0 to delay_3
     - 1.08, 25.00 to 5.58, 126.36 and the foot 1.08, 1.08 to 17.97, 25.00
     - 339
     - 860
     - 39% (35%)
   * - tone
     - final sum, tone filter, PLL, interpolator
     - 30.33, 3.24 to 61.60, 35.24 and 17.94, 35.24 to 61.60, 83.80
     - 2,218
     - 3,121
     - 71% (62%)
   * - slice_0 to slice_3
     - one slice each
     - x 61.60 to 90.72; y 1.08, 32.40, 63.72, 95.04, 126.36
     - 634 to 650
     - 912
     - 70 to 71% (63 to 65%)
   * - north
     - history, ring node, control
     - 38.70, 83.80 to 61.60, 126.36
     - 591
     - 975
     - 61% (51%)

The strip stays sparse because the foot under the first column is ground
that only the strip can use; it is 404 um2 of the strip's 860. The north
region is packed from 51% to 61% and the tone path and slices carry the
rest at 70 to 71%. The ring pins run east of the north region over slice 3,
so the ring node's wires to its pins run up to 27 um east; the ring clock's
budgets leave over 2 ns for them.

The regions are fences for the global placement only, as in 1.2. Its target
density is 0.76, above the fullest region's 71%: below a region's fill the
placer would spread that region's cells against its fence rather than
evenly. The other placement settings are 1.0's.

Power grid
----------

The current is 1.2's in 17% less core. The M9 pins keep the 21.6 um pitch
that the hub's grid continues, so one rail's last M9 strap falls outside
the 91.8 um die, and the east edge, where the output registers and the
derotators sit, lies about 20 um from the last VDD strap. M8 carries no
signals, so it runs at a quarter of the M9 pitch (5.4 um, 1.6 um wide),
which halves the current in each M8 strap towards the east edge. The first
full layout (r20) then dropped 1.65% on VDD and 1.62% on VSS, not at the
east edge (3.5 mV) but in the strip west of the delay column (up to
11.5 mV at the memory clock buffers). There the rows are 4.5 um long and
1.0's M5 pitch of 5.4 um gave them a single strap pair, so the M1 and M2
rails carried the buffers' current sideways. M5 in the core therefore runs
at 2.7 um, and the strip holds two pairs. In r21 the drop is 0.78% on VDD
(5.4 mV at the memory clock buffer of slice 2's memory, x 4.6 um) and 0.62%
on VSS (4.3 mV at slice 2's memory), within the block's share of 1.05%.
The M5 straps take about 12% of the M5 tracks, where signals use 14%.

Clock tree
----------

``r13/clock_tree.tcl`` builds ``clk`` as 1.2 does: the root buffer
(BUFx16f) under the clock pin, two half buffers at the mean place of their
branch buffers, one branch buffer (BUFx16f) to at most six gates or
stand-ins of one region (21 branch buffers), one leaf level behind each
gate, and the balance by sizes and delay cells. 1.2's delay cells at the
root, which matched 1.1's insertion, are gone, and the root stays at the
pin, so the pin sees 3.1 fF on the estimate in place of 1.1's 9.55 fF. The
farthest registers lie about 170 um from the pin (1.2: 180 um). Five
stages at about 35 ps each and 20 to 30 ps of wire give about 200 to
210 ps at SS; the tree as built balances at 211.3 ps on the placement's
estimate (1.2: 233.6 ps with its root delay cells). The memories hang on a
memory trunk buffer beside the root, each behind its own BUFx24, and are
clocked 40 to 75 ps ahead of the registers. ``ring_clk`` keeps its tree
from the tree builder, with 1.0's root cell, and is not moved to a pin
load. The insertion is stated in the integration notes and the Liberty
views; the hub balances its tree for the new outline and does not match it
to 1.1's.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r16)
     - Release 1.3
   * - Die area
     - 13,566 um2
     - at most 11,700 um2 (locked goal)
   * - Starting utilization, aspect
     - 55.9%, 1.401
     - 65.04%, 1.398: 1,660 sites by 464 rows, fixed
   * - Every limit of 1.0
     - met
     - met
   * - Setup slack at SS, both modes
     - +27.0 ps
     - at least +20 ps (locked goal)
   * - Hold slack at FF, both modes
     - +8.4 ps
     - at least +6 ps (locked goal, the hub's budget)
   * - Logic power at TT on the workload
     - 23.12 mW
     - at most 23.2 mW (locked goal)
   * - Clock network power at TT
     - 4.89 mW
     - at most 5.0 mW (locked goal)
   * - Static IR drop
     - 1.03%
     - at most 1.05% (locked goal)
   * - Cell area
     - 5,821 um2
     - at most 6,000 um2 (locked goal)
   * - SLVT share of cells
     - 13.9% (1.0)
     - at most 28%
   * - ``clk`` skew, own measure
     - 12.7 ps
     - at most 15 ps
   * - Unit regions
     - 94.0% or more
     - at least 90% of each unit's cells in its region
   * - Routing
     - 0 overflow
     - 0 overflow after global routing, sign-off DRC and LVS clean
   * - Ports and pin order
     - 1.1's
     - 1.1's (frozen check)
   * - Equivalence
     - equal to 1.1's RTL
     - equal to its synthesis, and proved equal to 1.1's RTL in full

The sign-off configuration holds the locked goals; the own checks of
``make r13-checks`` cover the outline, pins, memories, keep-outs and
regions, the utilization and aspect, SLVT share, loop delay, skew, scan
chains, four-state reset, the ring of eight and the hand-off views.

Release 1.4: speed grade at 1.25 GHz
====================================

The hub's next grade runs its leaf channels at 10 GBd, eight symbols per
polarization per cycle, so ``clk`` runs at 1.25 GHz: a period of 800 ps
against 889 ps. Release 1.4 is release 1.1's function, cycle for cycle,
closed at that clock in the outline of releases 1.0 to 1.2, so that the hub
keeps its placement sites, pins and power pins and changes only its clock
and the block's views. It is a new implementation from 1.1's RTL,
synthesized anew at 800 ps, to GDS. Its scripts, settings, constraints and
make rules are in ``speed/``, its build folder is ``build/speed``, and
``signoff/pnc_14.toml`` signs it off against the locked limits of the
grade, which stand alone: 1.0's limits with ``clk`` at 0.8 ns in ``func``,
the symbol ports' budgets at the new period, and the grade's goals. The
release has its own design description (``speed/design.json``) with
``clk`` at 0.8 ns, from which the bench and the power check take the
period. Modes, macros, crossings, inserted ports and power workload are
1.2's.

Budgets
-------

The hub's neighbours run at the same clock, so the symbol ports keep their
shares of the period: ``sym_in`` 360 ps (45%), ``adv_en`` 441 ps (55%),
``sym_out`` 320 ps (40%), each with a minimum of 0. The ring ports keep
2.0 ns of the 5 ns ring period, and scan shift runs both clocks at 100 MHz.
Setup uncertainty stays 25 ps (jitter and margin, not a share of the
period), hold uncertainty 8 ps, OCV 5%. Inside the block this leaves
``sym_in`` pin to port register 800 - 360 - 25 = 415 ps, ``adv_en`` to
``adv_q`` 334 ps, port register to ``sym_out`` 455 ps, and about 530 ps from
``adv_q`` to the farthest enable. The constraints in
``speed/constraints/`` are arranged by clock and interface: the clocks of
each mode (``clocks_func.sdc``, ``clocks_shift.sdc``), the shared part
(``common.sdc``: tree, drivers and loads, variation, crossings), the
port budgets (``ports_func.sdc``) and the reset release
(``resets_func.sdc``), gathered by ``func.sdc`` and ``shift.sdc``.

Release 1.2 closed at +27.0 ps, so the +10 ps goal at 800 ps takes
88.9 - 27.0 + 10 = 72 ps out of the worst paths. At 1.125 GHz these are the
derotators' multiplies, the tone filter's coefficient products and the
paths into the interpolator's second stage, each a scan flop's clock to
output of 66 to 81 ps and then chains of full adders, mostly LVT; the
PLL's phase detector products are a fourth. An SLVT cell is 17 to 19%
faster than its LVT twin at SS (FAx1 38 against 47 ps), so Vt alone does
not cover a class.

How the period is reached
-------------------------

Each step is judged on the estimate after the clock tree and its timing
repair, with scan flops, clock gates, OCV and uncertainty in, which came
within 5 ps of sign-off in 1.2 and 1.3. The timing after detailed
placement with ideal clocks reads about 100 ps worse in this flow and
decides nothing.

1. Synthesis at 800 ps (``tools/`` holds the script). Registers keep their
   names and polarity for the equivalence check, the late derate of 1.10
   on cells stays as room for the tree and the wires, LVT flops and tie
   cells are taken first and SLVT logic is allowed, as in every release.
   The effort is the high one: at 800 ps the medium effort gave 37,474
   cells and the high one 35,632, both meeting the clock by synthesis'
   own estimate of the layout, so the smaller netlist is taken. The first
   synthesis has 35,632 cells, 17.6% of them SLVT, and 5,067 um2 of cells
   (6,892.9 um2 with the memories).
2. Faster flops on the multipliers' operand registers. The scan swap
   (``speed/scan_swap.tcl``) gives the sine and cosine registers, the
   symbols read from the delay lines, the filter's coefficients, the PLL
   gain and the interpolator's fraction, and the PLL's and interpolator's
   first-stage operands the SLVT scan flop: SDFHx3 where QN drives eight
   pins or more, else SDFHx2. That is 602 of 5,950 scan flops.
3. Placement on 1.2's floorplan with regions by 1.2's membership rule,
   their boxes re-derived from the new netlist (below).
4. RTL changes only if the estimate after the tree's repair is still below
   +10 ps. It is not: the first layout (run r26) read +25.1 ps there, and
   signed off at +32.9 ps. The RTL is 1.1's unchanged, no stage is added,
   and no flop is added.

Floorplan and regions
---------------------

Outline, macro places, keep-outs, pins and power pins are 1.2's
(``speed/floorplan.tcl`` is 1.2's script); the frozen check of ``pnc_14``
holds ports, pins, pin order and outline against 1.2's final DEF.

The units' cell areas of the new netlist, placed and repaired behind the
tree (run r26, ``speed/unit_areas.tcl``), are within 4% of 1.2's: the tone
path 2,252 um2 (1.2: 2,217), the slices 642 to 659 um2 (634 to 649), the
north region's units 581 um2 (589), the strip's 321 um2 (334). Each region
is sized to hold its units' cells and its spare cells at the fill at which
1.2 placed its own: 64.7% in the slices and 61.7% in the tone path. The
fullest slice (659 + 4 um2 over 31.3 um bands) sets the slice column's
west edge at x 64.88, 1.42 um west of 1.2's; the tone path takes the rest
of the width to x 64.88 and grows south to y 10.61 for the 3,677 um2 that
it needs. The strip, whose width the delay column sets, and the north
region keep 1.2's shapes against the new edges.

.. list-table::
   :header-rows: 1

   * - Region
     - Box (um)
     - 1.4's cells and spares (um2)
     - Box area (um2)
     - Fill (1.2)
   * - strip
     - 1.08, 1.08 to 8.27, 136.35
     - 328
     - 973
     - 34% (34%)
   * - tone
     - 20.63, 10.61 to 64.88, 93.70
     - 2,249
     - 3,677
     - 61% (62%)
   * - slice_0 to slice_3
     - x 64.88 to 97.63; y 1.08, 32.40, 63.70, 95.00, 126.30
     - 650 to 665
     - 1,025
     - 63 to 65% (65 to 66%)
   * - north
     - 47.00, 126.30 to 97.63, 136.35 and 47.00, 93.70 to 64.88, 126.30
     - 592
     - 1,092
     - 54% (52%)

(Cells and spares as placed after the tree's repair in run r27.) The
placement settings are 1.2's.

Power grid
----------

The current rises with the clock, about 11%, and with the faster cells,
so 1.2's drop of 1.03% would pass the block's share of 1.05%. The grid is
1.2's with two reinforcements inside the core; M8, M9 and the M9 pins
stay as they were. The core's M5 runs at 2.7 um in place of 5.4 um, as in
1.3, so that no point of the thin M1 and M2 rails lies more than about
1.4 um from a via. The first layout (r26) still dropped 1.093%, on VSS at
the delay memories (7.65 mV at x 14.45 um; VDD 6.63 mV at the strip's
memory clock buffers): the memories draw over half of the block's current,
and VSS's M9 straps stand 10 um to either side of the memory column where
VDD's runs over it. M6 pairs every 1.35 um over the memories, four times
the core's, shorten the path from the memories' M5 straps to M7 and M8. In
the memories' own grid they cut the core's M6 straps at the column, which
left the drop at 1.060% (r27), so they are a grid of their own, built
after the others. An estimate of the drop on r26's layout with them read
6.0 mV on VSS and 5.2 mV on VDD.

Clock tree
----------

``speed/clock_tree.tcl`` builds ``clk`` as 1.2 and 1.3 do: the root buffer
(BUFx16f) under the clock pin, two half buffers, one branch buffer (BUFx16f)
to at most six gates or stand-ins of one region, one leaf level behind each
gate, the balance by sizes and delay cells, and the memories on a memory
trunk buffer beside the root, each behind its own BUFx24. The insertion is
not matched to 1.2's. The farthest registers lie about 180 um from the pin
along the tree, as in 1.2; five stages at about 35 ps each and 30 to 40 ps
of wire give about 205 to 215 ps at SS, and the root delay cells that
matched 1.1's insertion in 1.2 are gone. The tree as built balanced at
237 ps on the placement's estimate in r26 (1.2: 233.6 ps with its root
delay cells), and the registers' mean arrival on the extracted layout was
229.3 ps; the hub balances its tree against the insertion that 1.4's
Liberty views give. ``ring_clk`` keeps its tree from the tree builder with
1.0's root cell.

The routed skew rose over the placement's estimate in 1.3 by about 5 ps,
and 1.4's first layouts came out at 17.5 and 17.1 ps by the own measure
(r26, r28), over the bound of 15 ps. The leaves are therefore balanced
again on the global routes, by ``speed/leaf_balance.tcl``, a stage between
global and detailed routing. It times every leaf buffer's registers at SS
as the own check does, on an estimate from the global routes that takes
the kit's extraction rules (the plain estimate reads the clock 6 to 15 ps
late against the extraction, most behind weak gates with long leaf
wires). Each round tries every gate and stand-in one or two sizes either
way, every leaf buffer one or two steps from BUFx3 to BUFx16f, and the
kit's delay cells at the gates' inputs, measured on the routes; it picks
the sizes that bring the registers nearest one aim, within the room that
the paths near the setup floor and the worst hold leave, and routes the
touched nets again. The setup floor is 14 ps on that estimate, which
reads about 7 ps below the extraction, so about 20 ps stay at sign-off
against the goal of 10 ps: the earliest group of registers
(``u_pll.u_detect2_sum``) sits on the worst setup paths and can come later
only at some setup. A path that still ends below the floor takes its
leaf's group back to the sizes it had. In r29 the stage resized 245 leaf
buffers and 100 gates and stand-ins and added 31 delay cells; the skew
fell from 19.7 to 12.9 ps on the estimate and came out at 10.8 ps by the
own measure on the extraction.

Spare cells
-----------

The hub's metal-only changes need spare cells in the base layers.
``speed/spare_cells.tcl`` places, after the global placement, 29 groups of
14 LVT cells, named ``spare_<region>_<group>_<kind><n>``: a tie-low and a
tie-high cell, three NAND2x1, three NOR2x1, two INVx1, a BUFx2, an AO22x1
as the 2:1 mux (the kit has no mux cell; the select's other polarity takes
one of the group's inverters), an AO22x1 and an SDFHx1 scan flop. That is
406 cells and 40.6 um2, 1.0% of the placed cells. The groups are shared
out by the regions' cell area and placed on a grid of spread points in
each region:

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
   * - strip
     - 2
   * - tone
     - 12
   * - slice_0 to slice_3
     - 3 each
   * - north
     - 3 (one under the north edge, two in the column beside the history
       memory)

The logic cells' inputs are tied to their group's tie cells and their
outputs are open. Each spare flop has D tied low, SE on the scan enable
and CLK on ``clk`` before the tree is built, so the tree hangs it on an
ungated leaf of its region's branch; the scan stitch puts it in the chain
of its stripe, and the chains stay balanced within one flop. The spares
are marked against the repairs once the chains and the tree have wired
them (the database refuses to connect a pin of a marked cell). With their
outputs open no spare net is a constant, so sign-off's structure check
finds nothing to list and the configuration has no ``[[allow]]`` entry for
them: an entry that matches nothing fails. The spares count in cells,
cell area and power.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r16, r17)
     - Release 1.4
   * - ``clk`` in ``func``
     - 0.888889 ns
     - 0.8 ns, setup uncertainty 25 ps, 5% OCV (locked limit)
   * - Port budgets
     - 400 / 490 / 355 ps
     - ``sym_in`` 360, ``adv_en`` 441, ``sym_out`` 320 ps, minimum 0;
       ring 2.0 ns (locked limits)
   * - Setup slack at SS, both modes
     - +27.0 ps
     - at least +10 ps (locked goal)
   * - Hold slack at FF, both modes
     - +8.4 ps
     - at least +6 ps, the hub's budget (locked goal)
   * - Logic power at TT on the workload
     - 23.12 mW
     - at most 28.3 mW: 1.2's at the clock rate (25.7 mW) and 10% for
       faster cells, their leakage and added flops (locked goal)
   * - Clock network power at TT
     - 4.89 mW
     - at most 6.0 mW: 1.2's at the clock rate (5.43 mW) and 10% for
       spare and added flops (locked goal)
   * - Cell area, spare cells included
     - 5,821 um2
     - at most 6,700 um2 (locked goal)
   * - Static IR drop
     - 1.03%
     - at most 1.05%, the block's share (locked goal)
   * - Die area
     - 13,566 um2
     - 1.2's outline, at most 13,570 um2 (locked goal, frozen check)
   * - SLVT share of placed cells
     - 12.1% (1.3)
     - at most 28%
   * - PLL loop delay
     - 6
     - 6 (limit 7)
   * - ``clk`` skew, own measure
     - 15.4 ps over every flop (r25)
     - at most 15 ps
   * - Unit regions
     - 94.0% or more
     - at least 90% of each unit's cells in its region
   * - Routing
     - 0 overflow
     - 0 overflow after global routing; sign-off DRC and LVS clean
   * - Ports, pins, pin order, outline
     - 1.1's
     - 1.2's (frozen check)
   * - Equivalence
     - equal to 1.1's RTL
     - equal to its synthesis, and proved equal in full to 1.1's RTL
   * - Scan, reset, ring
     - as 1.0
     - shift through every chain with the spare flops, four-state reset,
       ring of eight
   * - Hand-off
     - 1.2's views
     - GDS, LEF, Liberty at SS and FF in both modes, netlist, SPEF and SDC
       at 1.25 GHz; eight copies placed and routed to from the LEF

The sign-off configuration holds the locked goals; the own checks of
``make speed-checks`` cover the floorplan and chains, utilization, aspect,
SLVT share, loop delay, skew against its bound, regions, scan shift,
four-state reset, the ring of eight and the hand-off views. The hand-off
check against 1.1's Liberty views is not among them: the hub times the
grade with 1.4's own views.

Release 1.5: loss-of-lock flag, a metal-only change of release 1.4
==================================================================

The hub's firmware follows the lock of each leaf channel by fetching the
status word (fetch kind 1), whose bit 0 is ``locked`` as it stands at the
copy. A loss of lock that heals between two fetches does not show there,
and the recorder's ``trigger_on_loss``, the only other trace of it, freezes
the history. Release 1.5 adds a sticky flag, bit 4 ``lost`` of the status
word, and changes nothing else of the function. Wafers of release 1.4 held
before their metal layers are to take it, so the change is made on 1.4's
routed layout with 1.4's spare cells, on the lower metal layers only. The
interface description states what firmware sees, in its section on the
loss-of-lock flag.

The RTL of 1.5 is a patch on release 1.1's patched RTL. It stands with the
release's other files in ``eco/metal/`` and is applied to a copy in
``build/metal``. The files of releases 1.1 to 1.4 do not change. The level
is ``pnc_15``, signed off by ``signoff/pnc_15.toml``.

Function
--------

.. list-table::
   :header-rows: 1

   * - Register
     - Clock
     - Reset
     - Loads
   * - ``u_history.lost``
     - ``clk``, ungated
     - 0 (core reset)
     - 1 at a loss of lock, else 0 when ``lost_clear`` is 1, else holds

The flag sits in the history recorder beside its loss logic. It is set at
every ``clk`` edge at which::

   adv_q & acc_run & locked & !in_lock & (LOCK.length != 0)

This is the recorder's loss event without ``trigger_on_loss``
(``lock_lost`` in the RTL). The recorder's own trigger on a loss
(``loss``) is still this term and ``trigger_on_loss``.
``in_lock`` is abs(e) < LOCK.threshold and re_pos, from PD3 before the step,
and ``locked`` is lock_cnt >= LOCK.length. The term is therefore true at a
step (``adv_q``) from L_LF + 1 on (``acc_run``) at which the lock count of a
locked loop falls to 0. With LOCK.length at 0 the loop counts as locked
throughout and the flag never sets.

The flag sets at the loss step's own edge, the edge at which lock_cnt goes
to 0, and not one step later. That puts the lock detector's compare and the
set term in one cycle from PD3 to the flag. The spare cells meet timing at
800 ps with this choice, and the release's run record gives the slack.

The step term matters because the flag's flop sits on an ungated clock leaf,
while lock_cnt is clocked only at steps through its clock gate. The step
that loads a bad error into PD3 leaves ``in_lock`` at 0 and ``locked`` still
at 1 through every cycle of the gap that follows, up to the loss step.
Without ``adv_q`` the flag would set at the first edge of the gap, and a
kind-1 fetch in the gap would read ``lost`` = 1 while ``locked`` is still 1.
Its clear could not act either, since a set wins, and the next fetch would
report the same loss a second time.

The flag is cleared at the ``clk`` edge at which a kind-1 fetch copies its
word::

   lost_clear = fetch_start & (fetch_kind == 1)

The control unit (``u_ctrl``) drives ``lost_clear`` and puts ``lost`` in bit 4
of the copied word, where 1.1 has a constant 0. The word carries the flag as
it stood before that edge. A loss at the same edge leaves the flag set, and
the next kind-1 fetch reports it. Fetches of other kinds leave the flag
alone.

The core's synchronous reset clears the flag. It reads 0 in the core's
reset state and afterwards until the first loss. It holds through
``adv_en`` gaps, since a loss happens only at a step, and a fetch in a gap
clears it like any other fetch. For example, if the step that loads a bad
error is followed by a gap and then by the loss step s, a kind-1 fetch in the
gap reads ``locked`` 1 and ``lost`` 0. The flag sets at step s, and the next
kind-1 fetch reads ``lost`` 1 with ``locked`` 0, unless lock_cnt has reached
the length again by then.

The ID reads 0x504E4303 (``u_ring``), so that firmware can tell 1.5 from
1.1 to 1.4, which read 0x504E4302. Everything else is 1.1's, cycle for
cycle: every output, history word and ring response, except bit 4 of a
kind-1 word and the ID read. The recorder's trigger on a loss, its stamps
and its freeze are unchanged, and 1.1's locked runs apply to 1.5 with
those two fields masked.

Beyond those runs the flag needs directed cases, on the RTL and in
gate-level simulation of the final netlist:

- a kind-1 fetch copied in a gap of several cycles just before a loss step
  (``lost`` 0 in that word and 1 in the next)
- a kind-1 fetch copied at the loss step's own edge
- a loss with ``trigger_on_loss`` at 0 and at 1, and LOCK.length at 0
- a core reset alone with the flag set
- a ring reset between the copy of a word with ``lost`` = 1 and the node's
  ready, with the result that the interface description gives

The metal-only change
---------------------

The start is release 1.4's final routed database, rebuilt from committed
files with the sums of 1.4's release notes, which 1.5 leaves as they are.
Only 1.4's spare cells carry the change. They are the 29 groups of 14
cells of release 1.4 (Spare cells), each with three NAND2, three NOR2, two
inverters, a buffer, two AO22 and a scan flop without reset, and a tie-low
and a tie-high cell. No cell is added, removed, resized or moved, and the
fill is unchanged. An input taken off its tie cell leaves the tie cell in
place.

The spare flop has neither reset nor enable, so its D carries both. The hold
term (``lost`` and not ``lost_clear``) is ORed with the set term, and the
core's synchronous reset gates the result, as it does for every register
of the RTL that has a reset. The flop keeps its ungated ``clk`` leaf and its
place in its scan chain, and the chains keep their order and length.

The change is confined to M1 to M4 and the vias V1 to V3. V4 and every
layer above it, the grid's M8 and M9 included, stay 1.4's, as do the base
layers. A net that the change taps keeps its wiring and gains a branch on
M1 to M4. The frozen check of ``pnc_15`` holds this against 1.4's final DEF.

Spares are taken near the logic that they join, and 1.4's netlist already
holds most of the set term: the recorder's loss logic decodes LOCK.length
== 0 beside the lock detector, the detector's compare gives ``locked``,
the threshold compare gives ``in_lock``, and the step counter's decode
gives ``acc_run``. The change taps those nets and needs 19 spare cells in
four groups:

.. list-table::
   :header-rows: 1

   * - Part
     - Spares
     - Taps
   * - length not 0 and out of reset
     - ``spare_tone_11`` (the tone region's top row, beside the lock
       detector): one NOR2
     - LOCK.length == 0, the core reset
   * - set term, hold and reset gates, flag flop, bit 4 of the fetched word
     - ``spare_north_1`` (north region, between the lock detector and the
       fetch register): three NAND2, three NOR2, two inverters, two AO22
       and the flop
     - ``adv_q``, ``acc_run``, ``locked``, ``in_lock``, the core reset, the
       D of ``fetch_word[4]``
   * - ``lost_clear``
     - ``spare_north_2`` (north region, beside the fetch register): two
       NAND2 and a NOR2
     - ``fetch_start``, ``fetch_kind``
   * - ID bit 0
     - ``spare_north_0`` (north region, beside the ring node's output
       register): a NAND2, a NOR2, an inverter and an AO22
     - the read hit, the decodes of ``address[3:0]`` and ``address[7:4]``
       at 0, the D of ``ring_out_data[0]``

The set term is two gates from ``in_lock`` to the flop: a NOR2 of
``in_lock`` and the NAND2 of ``locked`` with the step window, then the AO22
that ORs it with the hold term. Every flop of the kit has an inverted
output only, so an inverter gives ``lost`` for the hold term and for bit
4. Bit 4 is the old D of ``fetch_word[4]`` ORed with ``lost_clear`` and
``lost``. The ID bit is the old D of ``ring_out_data[0]`` ORed with an ID
read. Hold at FF is met without new cells.

The router moves neighbours and reroutes whole nets, so the change's
wiring is routed in a scratch copy of the connected layout in which every
other net holds its wires as fixed special wiring. A tapped net keeps its
wiring there too, and the router joins its new pins to a pin of the copy
placed on its own M2 to M4 wire nearest to them, so only the branch is
new. Nets that lose a pin (the tie nets of the four groups and the old D
nets of ``fetch_word[4]`` and ``ring_out_data[0]``) have no wiring above
M4 and are routed whole. All new wiring is on M2 to M4 with vias V1 to V3,
and it is spliced into the connected DEF, from which the final database
is read.

The reference netlist of the equivalence check is the synthesis of 1.5's
RTL at 800 ps with release 1.4's constraints and synthesis settings. It
differs from 1.4's netlist cell for cell, most of all in the derotators'
products. Release 1.1's equivalence in that setting passed only at a
patience of 12, so the sign-off configuration sets 12 and says why. Our own
proof of the final netlist against 1.5's RTL in full is guided by the
stages of 1.5's synthesis. In the proof's copy of the netlist the flag's
spare flop takes the name of the RTL's register, since the proof's short
runs never reach a loss of lock and would not pair it otherwise.

The run record lists each spare used (name, region, place and its part in
the change), the spares left in each region, the nets routed again, the
wire on each layer against 1.4, and setup, hold, power and drop against
1.4.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
   * - ``clk`` in ``func``
     - 0.8 ns, setup uncertainty 25 ps, 5% OCV (1.4's locked limit)
   * - Port budgets
     - ``sym_in`` 360, ``adv_en`` 441, ``sym_out`` 320 ps, minimum 0, and
       ring 2.0 ns (1.4's locked limits)
   * - Setup slack at SS, both modes
     - at least +10 ps (locked goal)
   * - Hold slack at FF, both modes
     - at least +6 ps without new cells (locked goal)
   * - Logic power at TT on the workload
     - at most 28.3 mW (locked goal)
   * - Clock network power at TT
     - at most 6.0 mW (locked goal)
   * - Cell area, spare cells included
     - at most 6,700 um2 (locked goal)
   * - Static IR drop
     - at most 1.05%, the block's share (locked goal)
   * - Die area
     - at most 13,570 um2 (locked goal)
   * - SLVT share of placed cells
     - at most 28%, as 1.4
   * - PLL loop delay
     - 6 (limit 7)
   * - ``clk`` skew, own measure
     - at most 15 ps
   * - Unit regions
     - at least 90% of each unit's cells in its region, as 1.4
   * - Routing
     - no routing violation, sign-off DRC and LVS clean, as 1.4
   * - Against 1.4's final DEF
     - base layers, clock tree, ports, pins, pin order and outline kept,
       V4 to M9 unchanged (locked frozen check)
   * - Cells against 1.4
     - none added, removed, resized or moved, fill unchanged
   * - Equivalence
     - equal to the synthesis of 1.5's RTL at a patience of 12, and proved
       equal in full to 1.5's RTL
   * - Function
     - 1.1's locked runs with bit 4 of a kind-1 word and the ID masked, and
       the flag's directed cases
   * - Hand-off
     - GDS, LEF, Liberty at SS and FF in both modes, netlist, SPEF and SDC
       at 1.25 GHz

Release 1.6: short-reach derivative on smaller memories
=======================================================

Hubs whose leaves sit within short reach see far less walk-off between the
pilot and the data than the +103 cycles that the 128-word delay line
covers, and their firmware needs a shorter history window. Release 1.6 is
release 1.5's function at 1.125 GHz with a 64-word delay line and a
128-word history on smaller memories, in an outline sized at release 1.3's
65% starting utilization. It is a new implementation from RTL to GDS and
not a drop-in for any earlier release: the hub places its copies from
1.6's LEF and times them with 1.6's views.

The RTL, model and testbench of 1.6 are patches on release 1.5's patched
copies (1.1's patches, then 1.5's), applied to a copy. The patches, the
layout's scripts and settings are in ``short/``, the build folder is
``build/short``, and ``signoff/pnc_16.toml`` signs the level ``pnc_16``
off. Its locked limits stand alone, since 1.0's name 1.0's memories in
their power estimates: they hold 1.0's clocks, modes, port budgets, drop,
routing layers and cell ceiling, the new memories' power estimates (4 mW
for each delay memory, 3 mW for the history memory), the throughput goal
and 1.6's goals. Ports, port names, clocks and modes are 1.0's.

Memories
--------

.. list-table::
   :header-rows: 1

   * - 
     - Releases 1.0 to 1.5
     - Release 1.6
   * - Delay memory (1R1W), one per slice
     - ``fakeregfile_128x64``
     - ``fakeregfile_64x64``
   * - Its size
     - 8.36 x 33.6 um, 280.9 um2
     - 8.36 x 28.0 um, 234.1 um2
   * - Its signal pins (208)
     - 0.144 um apart, every third M4 track
     - 0.096 um apart, every second M4 track
   * - History memory (1RW)
     - ``fakeram_256x64``
     - ``fakeram7_128x64``
   * - Its size
     - 16.72 x 42.0 um, 702.2 um2
     - 16.72 x 21.6 um, 361.2 um2
   * - Its signal pins
     - 0.288 um apart
     - 0.144 um apart
   * - All five memories
     - 1,825.8 um2
     - 1,297.5 um2

Both new memories have every signal pin on their west edge at R0, on M4,
and block M1 to M4 over themselves, as the old ones do. Each sits behind
its own wrapper (``pnc_sram_1r1w_64x64``, ``pnc_sram_1rw_128x64``) with
its own simulation model. Both have typical-only Liberty, so their timing
takes the 10% derate and every figure that rests on them is an estimate.
The power estimates are those of the locked limits, 4 mW for each delay
memory and 3 mW for the history memory.

Function
--------

Against release 1.5, only the depths change, and the fields that show
them:

- DELAY.D runs from 16 to 63. D is still taken from bits [6:0] of a
  write: 64 to 127 store 63, as a value below 16 stores 16. The tone
  path's padding is unchanged, so zero walk-off stays at D = 24, and 1.6
  covers walk-offs from -8 to +39 cycles.
- The delay line follows the 64-word depth. The write pointer wp(s) is
  s mod 64, the read address is wp(s) - D(s) mod 64, and the written-word
  count wc becomes min(wc + 1, 63) at every step s >= 1. A read is valid
  when D <= wc, as before. With D from 16 to 63 the delay line still never
  reads and writes one address in the same cycle.
- The history holds 128 words. The next history address hp (fetch kind
  1) counts 0 to 127 and advances mod 128, and bit 23 of the kind-1 word
  reads 0.
- HISTORY.post counts the records after a trigger as before. A write above
  127 stores 127, so the record taken at the trigger is never overwritten
  before the freeze, and its reset value is 64, half the buffer, as 128
  was for 256 words.
- A history fetch (kind 0) ignores bit 7 of its address and returns the
  word at the address modulo 128. FETCH's status shows the address as
  written.
- The ID reads 0x504E4304. The interface description's ID table gives
  each ID's delay range and history depth, so that firmware knows which
  memories it talks to.

Everything else is release 1.5's, cycle for cycle: every output for D
from 16 to 63, the PLL, the squelch, the loss-of-lock flag (here
synthesized from the RTL rather than wired in spare cells), the stamps,
the crossings and the resets. Ring responses differ only where the sizes
show: the ID, DELAY after a write above 63, HISTORY after reset (post 64)
or after a write of post above 127, hp once 128 or more records have been
taken since the arm (1.5 reads 166 after 166 records, 1.6 reads 38), and
history words once the recorder has wrapped at 128. The model takes both
depths as parameters, so one model serves 1.5 and 1.6 and stays bit-exact
at the output and in the history buffer.

Release 1.5's cases run on 1.6's RTL against 1.6's model, and ``make
short-compat`` lists by name every case whose result differs from 1.5's,
with the fields that differ. Directed cases cover D at 16, 24 and 63,
writes of 64 and 127, D changed by an apply while running and the stall
run with random gaps at D = 63; post at 127, a write of 200 and its reset
value, a trigger after a wrap at 128 with the trigger's record checked,
fetches of addresses 127, 128 and 255, and hp after 200 records; each
reset alone in mid-traffic with an access in the first cycle after it
ends; and the ID.

Outline
-------

The outline is fixed as numbers, as 1.3's was, and is not sized again from
1.6's netlist. Release 1.1's scan-mapped cells take 5,478.6 um2, about
1% of spare cells adds 45 um2, and the memories take 1,297.5 um2, so 65%
starting utilization needs (5,478.6 + 45 + 1,297.5) / 0.65 = 10,494 um2
of core. With the height about 1.4 times the width in whole sites
(0.054 um) and rows (0.27 um), the core is 1,604 sites by 449 rows,
86.616 x 121.23 um (10,500.5 um2, aspect 1.400). A 1.08 um margin makes
the die 88.776 x 123.39 um, 10,954 um2, under the locked goal of
11,000 um2. That is 6.4% less die than 1.3 and 19.3% less than 1.0 to
1.5.

The counts stay fixed because a netlist only 0.6% larger than 1.1's
would round up to 1,608 sites by 451 rows and a die over the goal. The
starting utilization of 1.6's own synthesized netlist is reported against
them. Its scan-mapped cells take 5,434.3 um2 and the memories 1,297.5 um2,
64.11% of the 10,500.5 um2 core (floorplan check, runs r43 and r45).

Floorplan
---------

The shorter delay memories fit in one column again: 4 x 28.0 = 112 um
against 121.23 um of core. They stand at R0, pins west, behind a strip of
9.18 um along the west edge, slice 0 at the south. Each is centred in its
slice's band of 30.31 um, which leaves 2.31 um between neighbours. All of
that is keep-out: the halo is 1.16 um above and below each memory and
2.0 um beside it, so no row and no cell stands between two memories of
the column. The strip keeps 7.18 um of
rows west of the keep-out (x 1.08 to 8.26), and the column's keep-out ends
at x 20.62, where the tone path begins. Every memory moves by less than a
track pitch so that its pins lie on the M4 tracks, and M5 is closed over
each pin column (0.1 um wide) as in 1.0.

The tone path stays in the middle of the core, the slices' tables and
derotators east of it in their bands, and the output registers along the
east edge. The history memory (16.72 x 21.6 um) stands under the north
edge with its keep-out against the column's, at MY, so that its pins face
east towards the ring node under the ring pins. Standing against the
column, it leaves no sliver of rows between the two keep-outs, and its
east edge lies 5.0 um west of the middle. ``adv_en``,
``clk`` and ``rst_n`` enter at the middle of the north edge.

Pins keep their sides and lane order: ``sym_in`` on the west edge and
``sym_out`` on the east edge with lane 0 at the south, re-spaced over the
shorter edges (256 pins over 121.23 um, about 0.47 um each), the ring
ports on the north edge east of the middle, and the test ports on the
south edge, as in 1.3.

Pin access
----------

The delay memory's pins stand on every second M4 track, where 1.0's
access from the side on M4 with M5 closed over the pin column was proven
on every third only. Before the first full layout, slice 0's delay memory
with its part of the input strip is therefore routed alone on the placed
layout (``make short-pin-trial``). The trial keeps every signal net that
touches the memory and every net whose pins all lie in slice 0's band
west of the memory's east keep-out, and leaves the clock out, since its
tree is not built yet. It is judged by the memory's connected pins that
carry no wire and by the router's faults at the column, and its run
record gives both.

If the trial leaves pins unreached or faults at the column, the fallback
is fixed in advance, in two steps, each routed again as a trial:

1. The keep-out west of the column is widened from 2.0 to 3.0 um
   (``macro_halo_x``). The extra micron is taken from the strip side, and
   the strip keeps its 7.18 um of rows because the column moves 1 um east
   (a strip of 10.18 um). The setting is one figure for both sides, so
   the keep-out east of the column ends 2 um further east, at x 22.62, and
   the boxes of the regions that border a keep-out follow it, the
   history memory with them.
2. If faults remain where the vias land on the pins, the M5 closure over
   each pin column is widened from 0.1 to 0.3 um
   (``memory_pin_keepout``), so that no M5 wire passes over the pins and
   every pin is reached from the side on M4.

A fault that both steps leave changes the floorplan, and that change is
reviewed as a change of the plan before the first full layout.

The trial (r42) reached all 206 connected pins of the memory, and the
router's faults at the column were all repaired by its third pass, so
neither step was taken. The column keeps the 2.0 um keep-out and the
0.1 um closure.

Power grid
----------

The grid is 1.3's. M5 runs at 2.7 um, half the kit's pitch, which cured
1.3's peak drop in the strip west of the delay column at the memory clock
buffers (1.65% in r20, 0.78% in r21). The strip's 7.18 um of rows hold two
or three strap pairs. M8 carries no signals and runs at 5.4 um, a quarter
of the M9 pitch. The M9 pins keep the 21.6 um pitch that the hub's grid
continues. Over the memories, M5 pairs every 1.08 um and M7 straps take
the current to M8, and M6 pairs every 1.35 um, built as a grid of their
own, shorten the path from the memories' M5 to M7, as in 1.4. The first
full layout reports the drop on both rails and where it peaks.

Clock tree
----------

``clk`` is built as in 1.2: the root buffer under the clock pin, two half
buffers, one branch buffer to at most six gates or stand-ins of one
region, one leaf level behind each gate, and the memories on a memory
trunk buffer beside the root, each behind its own BUFx24. The leaves are
balanced again on the global routes' parasitics, as in 1.4, by a stage
between global and detailed routing, since 1.3's tree, balanced on the
placement, came out at 15.5 ps against the bound of 15 ps. Skew is at most
15 ps by the project's own measure.

The balance trades setup for skew down to a setup floor. 1.4's floor of
14 ps was set for a goal of +10 ps. In r29 the estimate read +18.3 ps
where the extraction gave +22.2 ps, a gap of 3.9 ps, so that floor would
let 1.6 sign off near +18 ps against its goal of +20 ps. 1.6's floor is
therefore derived from its own goal: 20 ps on the estimate, or the setup
before the balance where that is lower, since the balance never makes the
worst path worse. The run record gives the estimate beside the
extraction.

1.4's balance kept its second round, the one that adds delay cells,
whatever it gave. On 1.6's first two layouts that round took the skew on
the routes from 13.4 to 16.6 ps (r43) and from 14.0 to 18.9 ps (r44). In
1.6 a round is kept only when it ends with less skew than the best round
before it and with setup above the floor. Otherwise its sizes are set
back, the delay cells that it added come out and those that it took out
go back. Four more rules keep the tries close to what the routes give:

- Only the groups whose registers lie more than 5 ps from the aim
  change. Each change is legalized and its nets are routed anew, which
  moves the neighbours' wires by more than most steps are worth.
- A gate or leaf moves one size a step. Two sizes at once came out
  nearly twice as far as tried (6 ps earlier for 3 ps).
- Every driver is tried at once, which changes the load on the branch
  nets above them. The shift that this causes at a driver's own input is
  taken off its tried shift, since alone a driver's change barely moves
  its branch.
- A delay cell is not combined with a new size of the gate behind it,
  because the cell drives the gate's input and the two shifts do not add
  as tried. In r44 slice 3's delay-line step gate, with a delay cell and
  two sizes up, came out 14.4 ps later.

These rules keep a round from ending worse than it began, but they do not
close the gap between the estimate and the extraction. On the second
layout the registers spread by 14.0 ps on the global routes and by 16.1
to 16.2 ps on the extracted wires, and no balance that was tried brought
the extracted figure under 15 ps (r44).

The ECO stage therefore trims the skew on the extracted wires before its
other repairs. The leaf buffer of the latest registers takes its SLVT
twin and that of the earliest its LVT twin. The twins have the same
footprint and pins, so no wire moves and the extraction stays true. A
swap is kept only when it lowers the skew of ``clk``'s registers as the
own check measures it. The trim stops at 14.0 ps, a ps under the bound
for the wires that the later repairs move, or when no leaf at either end
can swap. On r45's layout the balance changed no cell, and four swaps
took the extracted skew from 16.2 to 14.0 ps.

``ring_clk`` keeps its tree from the tree builder with 1.0's root cell.
The insertion is stated in the integration notes and the Liberty views.

Spare cells
-----------

Spare cells are placed as in 1.4, about 1% of the placed cells in groups
of 14 in every region: logic cells with their inputs tied and their
outputs open, and a scan flop clocked from its region's ungated leaf and
stitched into its region's chain. The groups are shared out by the
regions' cell area: 2 in the strip, 12 in the tone path, 3 in each slice
and 3 in the north region, 406 cells in all.

Regions
-------

Membership follows the data, as in 1.2: configuration registers go with
the unit that they configure, and the input stage's final sum with the
tone path. The boxes were first sized from release 1.2's placed cells by
unit, at the fills at which 1.3 placed them (strip 339 um2, tone path
2,218 um2 at 71%, each slice about 642 um2 at 70%, north 591 um2 at 70%),
and they follow the memories' keep-outs. The strip runs west of the
column's keep-out (x 8.26) and the tone path east of it (x 20.62). The
north region takes a band along the north edge over the slices and a foot
down between the tone path and the slices.

On the first layout (r43) the history recorder had 89.9% of its cells in
its region. They gathered on both sides of the foot's west edge, then at
x 42.07, beside the history memory's pins. The foot now starts at the
history memory's keep-out (x 41.34) and, under the memory, at x 39.0. On
that layout 1.06% of the cells belonged to no unit, against at most 1%.
The placer keeps such cells out of the regions, and the sliver beside the
history memory's keep-out had held them. Eight rows along the south edge
under the tone path now stay outside every region for them.

The regions are fences for the global placement only, at a target density
of 0.76, above the fullest region's fill. The cells and fills below are
those of the floorplan check on r45's final layout: every placed cell
whose centre lies in a box, spare, clock and hold cells included, over
the box less the keep-outs.

.. list-table::
   :header-rows: 1

   * - Region
     - Units
     - Boxes (um)
     - Cells (um2)
     - Fill
   * - strip
     - input, delay_0 to delay_3
     - (1.08, 1.08) to (8.26, 122.31)
     - 343.7
     - 39.5%
   * - tone
     - final sum, tone filter, PLL, interpolator
     - (20.62, 3.24) to (54.90, 80.00); (20.62, 80.00) to (39.00, 99.55)
     - 2,252.8
     - 75.4%
   * - slice_0
     - slice 0
     - (54.90, 1.08) to (87.696, 29.06)
     - 639.6
     - 69.7%
   * - slice_1
     - slice 1
     - (54.90, 29.06) to (87.696, 57.04)
     - 651.0
     - 70.9%
   * - slice_2
     - slice 2
     - (54.90, 57.04) to (87.696, 85.02)
     - 650.6
     - 70.9%
   * - slice_3
     - slice 3
     - (54.90, 85.02) to (87.696, 113.00)
     - 650.9
     - 70.9%
   * - north
     - history, ring node, control
     - (41.34, 113.00) to (87.696, 122.31); (41.34, 99.55) to (54.90,
       113.00); (39.00, 80.00) to (54.90, 99.55)
     - 635.6
     - 68.7%

The first layout is judged at global routing (overflow by layer and the
congestion map) and after the tree's repair (cell area and setup) before
detailed routing.

Targets
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (r21)
     - Release 1.6
   * - Die area
     - 11,699 um2
     - at most 11,000 um2 (locked goal): 1,604 sites by 449 rows, fixed
       (floorplan check)
   * - Clocks, budgets, uncertainty, OCV, IR 3%, routing to M7, cells
     - met
     - met (locked limits)
   * - Setup slack at SS, ``func`` and ``shift``
     - +34.4 ps
     - at least +20 ps (locked goal)
   * - Hold slack at FF, ``func`` and ``shift``
     - +7.3 ps
     - at least +6 ps (locked goal)
   * - Logic power at TT on the workload
     - 23.09 mW
     - at most 23.2 mW (locked goal)
   * - Clock network power at TT
     - 4.90 mW
     - at most 5.0 mW (locked goal)
   * - Cell area, spare cells included
     - 5,817 um2
     - at most 6,100 um2 (locked goal)
   * - Static IR drop
     - 0.78%
     - at most 1.05%, the block's share (locked goal)
   * - Throughput
     - 16 symbols a cycle
     - 16 symbols in every enabled cycle (locked goal, bench)
   * - SLVT share of placed cells
     - 12.1%
     - at most 28% (own check)
   * - PLL loop delay
     - 6
     - 6 (own check)
   * - ``clk`` skew, own measure
     - 15.5 ps (listed miss)
     - at most 15 ps (own check)
   * - Unit regions
     - 90% or more
     - at least 90% of each unit's cells in its region (own check)
   * - Spare cells
     - none
     - about 1% of placed cells, in every region (run record)
   * - Routing
     - clean
     - 0 overflow after global routing, sign-off DRC and LVS clean
   * - Equivalence
     - proved
     - final netlist equal to its synthesis, and proved equal in full to
       1.6's RTL
   * - Hand-off
     - 1.3's views
     - GDS, LEF, Liberty at SS and FF in both modes, netlist, SPEF and
       SDC; eight copies placed and routed to from the LEF

Releases 1.5.1 and 1.6.1: resets between clock edges
====================================================

A reset pin falls at any moment of its clock's cycle, and the synchronizer
passes the assertion on at once, so ``rst`` in the core and
``core_down``, ``link_fault`` and ``link_reset`` in the ring change between
two edges. That is harmless where they clear a register, since the
register is reset at the next edge whatever it took at this one. It is not
harmless where they enable or select storage that the reset does not
clear. Up to release 1.6 the history memory's enables took ``!rst``
through logic, so a reset close to an edge could change them inside the
memory's setup and hold window and leave one word neither old nor new.
In the ring, ``link_reset`` chose between loading and holding the fetch
status and data, the transfer registers and the APPLY count, each of which
a core reset does not clear, so near an edge those registers could take a
mix of both. In the core, a ring reset cleared the two halves of a history
command in two registers that could disagree.

Releases 1.5.1 and 1.6.1 take a reset into such enables and selects only
through a register:

- The history memory's write enable is ``adv_q && acc_run && !frozen``
  (and the decimation count at 0). ``adv_q`` is forced low at the edge
  after the reset's first, so the record of the step that ends at that
  first edge is still written, and nothing after it. That first edge may
  find the registers that a write reads partly reset, for example hp
  already at 0 while ``adv_q`` still holds 1, so the write at the edge
  after must not happen either. Release 1.5.1 holds it off with
  ``rst_seen``, ``rst`` taken at every rising edge by a register that the
  reset's assertion reaches ahead of every register that a write reads.
  The own check ``reset_order`` measures that lead on the routed layout
  and asks for 20 ps at SS and at FF. A reset that reaches ``rst_seen`` in
  time for one edge and the recorder only at the next drops the record of
  the step that the next edge ends. Release 1.6.1 holds the write off
  while ``rst_late``, ``rst`` taken at the falling ``clk`` edge, is high: a
  write at a rising edge goes ahead only if ``rst`` was low half a period
  before it. Its record at the reset's first edge is then written only for
  a reset that falls in the last half period before that edge.
- The link reset that the ring sends to the core, ``link_fault |
  link_hold``, clears the core's link synchronizer, whose clear is
  asynchronous. It rises with either reset at once, so the core takes
  nothing from the link while the ring side's request toggles may still
  change, whatever the length of the reset.
- The ring side's own selects take the link's state from
  ``link_reset_ring``, which takes a core reset through ``link_hold`` alone,
  the register that already holds ``link_fault`` for a cycle. In release
  1.6.1 ``link_reset_ring`` is ``link_hold``. In release 1.5.1 it is
  ``link_hold`` or the ring's own reset, because 1.4's logic, which the
  metal-only change keeps, lets the link reset stand in for the ring reset
  wherever both clear a register. APPLY shows core_in_reset as
  ``core_down && link_reset_ring``, and busy and queued masked by
  ``!link_reset_ring``, so that they never read 1 together.
- The core's history command channel sees ``link_down`` rise only in
  ``command_take``. The acknowledge and the command's two halves are
  cleared through ``link_up``, a register that holds the link's state from
  the edge before, so a command taken at the edge at which a link reset
  arrives acts whole or not at all, and the acknowledge, cleared one edge
  later than before, never leaves a served request pending.
- ``rst_late`` (1.6.1) has no scan twin and stays out of the chains with
  the synchronizers' flops. ``rst_seen`` (1.5.1) is a spare scan flop and
  stays in its chain.

The reference model writes the record of a step that a reset ends
(``core_reset`` with ``ends_step``), and the case generator sets it for
every reset that the bench asserts in an enabled cycle (0.3 period before
its closing edge, which is in the second half, so that both releases
write). Release 1.5.1 is, like 1.5, a metal-only change of release 1.4's
layout on its spare cells: the mend adds 22 spare cells and 13 moved pins
to 1.5's change, and 1.4's clock tree stays as it is, which is why its
hold-off register takes the rising edge. A ring reset in 1.5.1 still
reaches the transfer registers' load enable and the fetch channel's
selects between two edges, as in 1.5, so its first edge may leave them
mixed. Every register that the fetch selects choose between is cleared by
the ring reset at the edge after. The core never loads the transfer
registers then: its end closes at once with the link reset, and opens
again only after the request toggles are cleared, and the next apply
loads the transfer registers anew. Release 1.6.1 is a new layout of 1.6's
patched RTL in 1.6's outline, with 1.6's floorplan, grid and flow. The
targets are those of 1.5 and 1.6.
