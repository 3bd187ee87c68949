===========
Release 1.4
===========

Release 1.4 is the speed grade for the 10 GBd hub: release 1.1's
function, cycle for cycle, closed with ``clk`` at 1.25 GHz (800 ps) in the
outline of releases 1.0 to 1.2. The function, the registers, the ID
(0x504E4302), the ports, the pins, their order and places, the outline and
the power pins are those of 1.1 and 1.2; the clock, the port budgets, the
clock insertion and the interface arcs are new, so the hub keeps its
placement sites and times the block with 1.4's views.

1.1's RTL is synthesized anew at 800 ps, the multipliers' operand
registers take SLVT scan flops, the unit regions are sized again from the
new netlist, the grid has M5 at 2.7 um and M6 pairs over the memories, the
``clk`` leaves are balanced again on the global routes, and 29 groups of
spare cells stand in the unit regions for metal-only changes. The RTL is
not changed. The picture (``make speed-picture``) shows the cells by unit,
the regions and the spare cells in green.

.. image:: layout_units_14.png
   :width: 400

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification: budgets, how the period is reached, regions, grid,
       clock tree and leaf balance, spare cells, targets
     - ``doc/plan.rst``, Release 1.4
   * - Constraints at 1.25 GHz by clock and interface, layout stages and
       settings, make rules and CI steps
     - ``speed/``
   * - Design description with ``clk`` at 0.8 ns
     - ``speed/design.json``
   * - Synthesis script at 800 ps, the router's hook for the leaf balance
     - ``tools/synth_speed.tcl``, ``tools/extraction_hooks.tcl``
   * - Sign-off configuration, with the grade's locked limits and the
       frozen check of ports, pins, pin order and outline against 1.2's
       layout
     - ``signoff/pnc_14.toml``
   * - LEF abstract, Liberty at SS and FF in both modes, constraints for the
       top
     - ``handoff/1.4/``
   * - GDS, netlist, SPEF at SS and FF
     - built by ``make speed`` (not kept in the repository)
   * - Notes for the hub, the spare cells among them
     - ``doc/integration.rst``, Release 1.4
   * - Review
     - ``doc/design_review.rst``, P1 to P5 and Q1 to Q3
   * - Run records
     - ``runs/``, r26 to r34

Releases 1.0 to 1.3 keep their scripts and views; their built files are
not rebuilt by anything that 1.4 adds.

Built files
===========

The built files are not kept in the repository. Built from commit
5707b8d's scripts at 8 threads (run r30), release 1.4's have these
SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/speed/synth/pnc.v``
     - ``97c22961a9351ba173de4fecba55bd12e6fad2145a2ee2b0f87fef1dde620f05``
   * - ``build/speed/flow/final.def``
     - ``d19d5587fa70759d7f287d0d2391d5b91a79d516a690d24b305806799ee9877c``
   * - ``build/speed/flow/final.gds``
     - ``f836a43b4c7ba6087dae102214c8d728c307f41117fda04f25f6aee990766a91``
   * - ``build/speed/views/pnc.v`` (final netlist)
     - ``89240d56c228c5d16b9166ff42337c104c707fe241eec0e12bc2e4d30769534a``
   * - ``build/speed/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``1058962b919afdf2b94bc75fe08d15dbb959da01c3d0a7b3ea3580160355320e``

A clean checkout of commit 74371aa rebuilt every one of them with these
sums (run r32), and so did one of commit fc5d055 (run r33).

Results
=======

From run r30, whose built files are those above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.4
   * - ``clk`` in ``func``
     - 888.9 ps
     - 800 ps, setup uncertainty 25 ps, 5% OCV
   * - Setup at SS, func and shift
     - +27.0 ps, +5,118 ps
     - +26.3 ps, +4,991 ps (target at least +10)
   * - Hold at FF, func and shift
     - +8.4 ps
     - +8.5 ps (target at least +6)
   * - Logic power at TT on the workload
     - 23.12 mW
     - 26.65 mW (target at most 28.3)
   * - Clock network power at TT
     - 4.89 mW
     - 5.64 mW (target at most 6.0)
   * - Cell area, spare cells included; placed cells
     - 5,821 um2, 39,471
     - 5,932 um2 (target at most 6,700), 39,748
   * - Static IR drop
     - 1.03%
     - 0.85% on VSS, 0.73% on VDD (target at most 1.05)
   * - Die area
     - 13,566 um2
     - 13,566 um2, 1.2's outline (frozen check passes)
   * - SLVT share of placed cells
     - 13.9% (1.0)
     - 23.1% (target at most 28%)
   * - PLL loop delay
     - 6
     - 6
   * - ``clk`` skew at SS: own, sign-off's
     - 15.4 ps (r25), 12.3 ps
     - 14.5 ps, 14.7 ps (target at most 15)
   * - Unit regions
     - 94.0% or more
     - 93.4% or more (history recorder the lowest, target at least 90%)
   * - Routing
     - 0 overflow
     - 0 overflow after global routing, DRC and LVS pass
   * - Equivalence
     - proved in full with 1.1's RTL
     - equal to its synthesis (sign-off), and proved in full with 1.1's
       RTL, 1,267 of 1,267 compare points
   * - Hold cells
     - 1,410
     - 1,498
   * - Spare cells
     - none
     - 406 in 29 groups, 40.6 um2, 29 spare flops in the chains
   * - Scan chains
     - 772/773 and 542 flops
     - 776/777 and 542 flops

Checks that passed
==================

- Run r30, ``signoff run signoff/pnc_14.toml --record``: ``SIGNOFF PASS
  pnc_14: 30 passed`` (frozen: ports, pins, pin order and outline as 1.2's;
  goals: setup and hold in both modes, logic and clock power, cell area,
  IR drop, die area; bench, gate-level simulation, mutants, coverage,
  equivalence with the synthesis, slack at SS, TT and FF in both modes,
  clocks, constraints, DRC, LVS and ``rebuilt`` on the views in
  ``handoff/1.4/``).
- Own checks (``make speed-checks``, 13 passed): floorplan and chains,
  utilization, aspect, SLVT share, loop delay, clock tree with its bound,
  four-state reset and ring of eight, scan shift through every chain with
  the spare flops, LEF, Liberty at SS and FF in both modes, eight copies
  placed and routed to from 1.4's LEF, and the unit regions.
- The final netlist proved equal to release 1.1's RTL in full, 1,267 of
  1,267 compare points (r30).
- CI (``.ci/run``) on a fresh clone of commit 085ed15: 14 steps passed in
  968 s, among them 1.4's stream (floorplan, placement, spares, chains,
  the floorplan check and the early sign-off of ``pnc_14``).
- Run r31, ``signoff run signoff/pnc_14.toml --release`` on r30's build:
  ``SIGNOFF PASS``, 31 checks, nothing open, in 1,176 s.
- Run r33, ``make signoff`` on a clean checkout of commit fc5d055: all
  five releases rebuilt with the sums of their release notes; ``SIGNOFF
  PASS pnc_14: 31 passed`` and own checks 13 of 13, verdict PASS, beside
  PASS at ``pnc`` and ``pnc_eco`` and OPEN at ``pnc_12`` and ``pnc_13`` on
  their listed rows. CI on a fresh clone of commit 5b79177: 14 steps
  passed in 960 s.

What stays open
===============

- The skew stands 0.5 ps under its bound.
- The memories have typical views only, so power and IR are estimates.
- The hand-off check against 1.1's Liberty views is not run on 1.4: the
  hub rebalances its tree for the new grade and times it with 1.4's views.
- The unit regions' shares are judged on the final layout. After detailed
  placement the history recorder has 84.2% of its cells in its region;
  its registers are all inside, and the share rises to 93.4% because the
  tree's repair removes some of its boundary gates and the membership's
  vote gives others to the PLL, not because cells move (r34).
