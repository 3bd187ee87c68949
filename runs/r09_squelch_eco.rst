================================================
r09: the output squelch as an ECO on release 1.0
================================================

Release 1.1 adds the output squelch (LOCK[24]) to release 1.0's routed
layout. The stage ``eco/squelch.tcl`` ran on ``build/flow/13_final.odb``
as ``make`` builds it from commit 7a4c6e8's sources, at 8 threads, and took
10 s. The layout of this record was built from commit 4ce2507 with the
make rules of a612e14; the whole sign-off run below read it.

The stage
=========

It found every object by name, checked the structure it copies (the AO32
load logic of LOCK's length bit 0 and of its transfer bit, the OAI22 of
``cfg_lock_length[0]``, the OR2 keep root of each slice, the AND2 at each
chain's end), and stopped on nothing. From its report:

.. code-block:: text

   Cells added: 64
   Cells added by repair: 0
   Start cells moved: 0, removed: 0
   Nets routed anew: 128
   Other nets whose wires the router changed: 6
   Router violations after fill: 0
   Antenna violations: 0

The 64 cells are six flops, 48 gates (the decode of the flit register and
the read data, 17; the comparator, 16; the copied load logic and the reset
gates, 10; the squelch and keep gates, 5) and ten buffers. The buffers sit
at both ends of the five scan hops longer than 20 um: every core chain
ends near the south edge, about 110 um from the PLL, and in a first try
without them the long wire on the last flop's QN, which also drives logic,
took setup down to +13.9 ps. The router moved six old wires by at most
0.3 um to reach pins next to them; no start cell moved.

Each core flop went to its own chain, so chains 2, 3, 4 and 6 grew by one
and now invert from end to end. The plan's estimate was 70 cells.

A make fault found on the way
=============================

The first run of the own checks on the ECO's layout went through 1.0's
make rules with the ECO's folders, and those rules still held the layout
stages: make rebuilt 1.0's whole flow from the patched synthesis into the
ECO's folder, over the ECO's database. The stages are now left out of that
make (commit a612e14), and the ECO's folder was built again from scratch;
its views came out byte for byte as before.

Whole sign-off
==============

``signoff run signoff/pnc_eco.toml --record`` on that layout took 2,030 s:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 174 s
           note: clock_tree: frozen.except allows 6 changes
   PASS  gatesim      24 of 24 items passed, 428 s
   PASS  slack        45 of 45 items passed, 265 s
   PASS  rtl          7 of 7 items passed, 758 s
   ERROR equiv        5 of 6 items passed, 1910 s
           error registers: 171 of 5977 registers' next states are undecided:
           u_slice[0].u_lane0.i_cos[10], u_slice[0].u_lane0.i_cos[11], ...
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL pnc_eco (not signed off): 29 passed; failed: equiv;
   not applicable: antenna, levels, faults, record

The goals read 64 cells added (at most 140), 0 moved, 0 resized and 134
nets routed again (at most 300); the 134 are the 128 of the stage and the
six that the router moved.

The 171 undecided registers are the derotators' products (``i_cos``,
``q_cos``, ``i_sin``, ``q_sin`` of the lanes). The synthesis of the patched
RTL rebuilt them in other forms than 1.0's netlist, although no product
changed: a synthesis of 1.0's RTL with the ID constant alone changed
differs from 1.0's netlist in the counts of about 90 cell types. The equivalence check's SAT sweep ran into its
time-out at three times the default time-outs. Two further runs decided:

- The same cones, cut at the registers in both netlists and joined in one
  miter, were proved equal by ABC's ``iprove`` in 271 s; with one full
  adder's input swapped on the ECO's side it found the difference at once.
- ``--only equiv`` with patience 12 passed, 6 of 6 items, in 2,856 s.

The ECO's configuration now has patience 12, and the miter script was not
kept.

Before and after
================

Sign-off figures of release 1.0 (r07, same layout as r08) and release 1.1
(this run); slack in ps.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0
     - 1.1
   * - Cells added, moved, resized
     - \-
     - 64, 0, 0
   * - Nets routed again
     - \-
     - 134
   * - Setup, func, SS / FF
     - +36.0 / +271.1
     - +36.0 / +271.0
   * - Hold, func, SS / FF
     - +24.1 / +7.5
     - +24.3 / +7.5
   * - Setup, shift, SS / FF
     - +5,100.6 / +5,507.3
     - +5,100.6 / +5,507.0
   * - Hold, shift, SS / FF
     - +24.1 / +7.5
     - +24.3 / +7.5
   * - ``ring_clk`` worst setup, SS / hold, FF
     - +2,359.9 / +7.5
     - +2,355.5 / +7.5
   * - IR drop, VDD / VSS
     - 1.05% / 1.03%
     - 1.05% / 1.03%
   * - Power at TT (estimate)
     - 71.86 mW
     - 71.88 mW
   * - Scan chains 0 to 6 / 7
     - 772 each / 540
     - 772 or 773 / 542
   * - Placed cells
     - 39,620
     - 39,684

The new paths themselves have room: ``cfg_squelch`` and ``locked_delay[2]``
to ``sym_out`` +339 and +358 ps at SS, the crossing ``xfer_squelch`` to
``cfg_squelch`` +753 ps under its bound, and ``shadow_squelch`` to
``xfer_squelch`` +12.7 ps hold at FF (the stage's own timing).

Own checks on the ECO's layout (``make eco-checks``): 12 passed, 0 failed,
among them the scan shift through all eight chains at their new lengths,
the four-state reset simulation of the patched RTL, the ring of eight, and
the LEF, Liberty and eight-copy checks on ``handoff/1.1``.
