===========
Release 1.1
===========

Release 1.1 adds the output squelch (LOCK[24]) to ``pnc`` as an ECO on
release 1.0's routed layout. The hub swaps the views of a placed 1.0 block
for those of 1.1 without moving anything: ports, pins, outline and the
placement of every 1.0 cell are kept, and the LEF is the same file. With
squelch at 0 the block behaves as 1.0, except that the ID reads 0x504E4302.
With the bit set, every output vector whose phase was taken while the PLL
was out of lock leaves the block as zero, so that the demapper does not
adapt on symbols rotated by a wrong phase.

.. image:: layout_eco.png
   :width: 400

The picture (``make eco-picture``) marks the ECO's 64 cells on the layout:
the ring node's decode and new bits along the north edge, the comparator,
the carried lock and the squelch gate beside the PLL, one keep gate at
each slice's keep root, and buffers at the ends of the long scan hops.

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification and interface of the squelch
     - ``doc/plan.rst`` and ``doc/interface.rst``, release 1.1 sections
   * - RTL, model and testbench changes, as patches on 1.0
     - ``eco/rtl.patch``, ``eco/model.patch``, ``eco/tb.patch``
   * - The ECO stage on 1.0's final database
     - ``eco/squelch.tcl``, run by ``eco/eco.mk``
   * - Sign-off configuration, with 1.0's limits, the frozen check and the
       ECO's goals
     - ``signoff/pnc_eco.toml``
   * - LEF abstract (equal to 1.0's), Liberty at SS and FF, constraints for
       the top
     - ``handoff/1.1/``
   * - GDS, netlist, SPEF at SS and FF
     - built by ``make eco-gds eco-views`` (not kept in the repository)
   * - Review of the change
     - ``doc/design_review.rst``, E1 to E5 and F1 to F4
   * - Run records
     - ``runs/``, r09 to r11

Release 1.0 stays as it was: ``make`` still builds its files with the sums
of its release notes, and its views in ``handoff/`` are unchanged.

Built files
===========

The built files are not kept in the repository. Built from this commit at
8 threads, release 1.1's have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/eco/synth/pnc.v`` (synthesis of the patched RTL, the
       reference of the equivalence check)
     - ``1302a4cb40572ff449c1dad899b5a6b713a81f9d1ea3489affe5cb4b7675c782``
   * - ``build/eco/flow/final.def``
     - ``4efb94cfe7ff69e7214b38cd99ae5dab44054b2a9bc78f13666f422c541c1443``
   * - ``build/eco/flow/final.gds``
     - ``e463b3b5ebaa19001bb796d2c7395fe5805d5b1c20fb37b31eb85d40bbcc353f``
   * - ``build/eco/views/pnc.v`` (final netlist)
     - ``1d80a52a54577578570e6f723532c9df18cd5abe0362e13ba31fa2f52bbec3a2``
   * - ``build/eco/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``70f055e3d5dba72a18fcd98fcdb00fc81021fd75c1078bdc473c3406ff116255``

The two SPEF files are one extraction, since ASAP7 has one set of
extraction rules.

Results
=======

From run r10, ``make signoff`` on a clean checkout of commit 4a05dcf. The
ECO's development and its first whole run are in run r09.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Release 1.1
   * - Core clock at SS, 5% OCV
     - 1.125 GHz, setup uncertainty 25 ps
     - setup slack +36.0 ps, TNS 0
   * - Hold at SS and FF
     - uncertainty 8 ps
     - +24.3 ps (SS), +7.5 ps (FF)
   * - Ring clock
     - 200 MHz, setup uncertainty 150 ps
     - worst setup slack +2.356 ns (SS), worst hold +7.5 ps (FF)
   * - Frozen against 1.0
     - ports, pins, pin order, outline, placement of every start cell,
       clock trees with only the new flops added
     - passes, 7 of 7 items, with 0 start cells moved or resized
   * - Cells added
     - at most 140 (twice the estimate of 70)
     - 64, of which 6 flops and 10 scan buffers
   * - Nets routed again
     - at most 300
     - 134
   * - Equivalence
     - ECO netlist equal to the resynthesized patched RTL and to the RTL
     - both pass (2,631 s at patience 12), and ``make eco-equiv`` proves
       the final netlist equal to the patched RTL in full (r12)
   * - Testbench
     - 1.0's eleven runs and the squelch run, RTL and gate level
     - 16 of 16 and 24 of 24 items pass
   * - Static IR drop
     - at most 3% per rail
     - 1.05% on VDD
   * - Power at TT on the workload
     - \-
     - 71.88 mW (estimate, as for 1.0)
   * - Scan chains
     - through every chain
     - 772 or 773 flops on chains 0 to 6 and 542 on chain 7, scan shift
       passes

Checks that passed
==================

- Run r10, ``make signoff`` on a clean checkout of commit 4a05dcf: release
  1.0 ``SIGNOFF PASS`` with 30 checks, its seven built files with the sums
  of the release 1.0 notes; release 1.1 ``SIGNOFF PASS`` with 31 checks,
  among them frozen (nothing changed but the six new clock sinks that it
  names), goals (64 cells added, 0 moved or resized, 134 nets routed
  again), equivalence with the resynthesized patched RTL and with the RTL,
  bench and gate-level simulation of 1.0's runs and the squelch run,
  mutants, coverage, slack in both modes at SS, TT and FF, IR drop, DRC,
  LVS, the rebuilt views of ``handoff/1.1`` and the record.
- Own checks of 1.1 (``make eco-checks``, 12 passed): the scan shift
  through all eight chains at their new lengths, the four-state reset
  simulation and the ring of eight on the patched RTL, and the floorplan,
  utilization, SLVT, loop delay, clock tree, aspect, LEF, Liberty and
  eight-copy checks on the ECO's layout and views.
- Sign-off's ``rtl`` check passed with the note "not a full proof",
  because 1,028 of its 18,895 compare points rest on 20,000 random cycles.
  Run r12 proved the final netlist equal to the patched RTL in full with
  the project's own equivalence run (``make eco-equiv``), 1,267 of 1,267
  compare points.
- CI (``.ci/run``) passed on a fresh clone of commit aa0e796, 10 steps.
- Run r11, ``signoff run signoff/pnc_eco.toml --release`` on the same
  clean checkout: ``SIGNOFF PASS``, 31 checks, nothing open.

The commits after 4a05dcf add release 1.2 and the project's own
equivalence run, and change documents, run records and make rules. One of
them changes ``eco/squelch.tcl``, so that the ECO stage stops with an
error before it writes any result when the change misses timing or a
limit or leaves a routing or antenna violation. The stage was rerun with
it, and its final DEF keeps the sum above.

What stays open
===============

Nothing is open in sign-off. These limits stand, each with its reason:

- The memories have typical views only, as in 1.0, so power (71.88 mW) and
  IR drop (1.05%) are estimates.
- The equivalence check of 1.1 takes about 45 minutes at patience 12: the
  resynthesis of the patched RTL builds the derotators' products in other
  forms than 1.0's netlist, so their 171 registers need the long proof.
- The ECO stage's repair branch was not needed (no miss after the change).
  On a scratch copy with the hold uncertainty raised from 8 to 20 ps it
  repaired 1,691 missed endpoints with 2,492 hold cells, moved no start
  cell, routed the changed nets with no violation and met every slack
  (run r35). Its recovery from a pin without access point (DRT-1231) has
  not run: no input that provokes it has been found.
- The router moved six old wires by up to 0.3 um to reach the new pins; no
  start cell moved.
