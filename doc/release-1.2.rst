===========
Release 1.2
===========

Release 1.2 is a new layout of release 1.1's RTL that draws less power:
each unit in a region of the floorplan, and a ``clk`` tree of the flow's
own. The function, the registers, the ID (0x504E4302), the pins, the pin
order, the outline and the LEF are 1.1's, and the ``clk`` insertion and
pin load in the Liberty views stay within the hand-off's bounds of 1.1's.
The interface arcs of the views do not (What stays open).

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification of the new layout: outline, membership, regions,
       clock tree, targets
     - ``doc/plan.rst``, Release 1.2
   * - Layout stages and settings of 1.2, its make rules
     - ``relayout/``
   * - Sign-off configuration, with 1.0's limits, the frozen check against
       1.1's layout and 1.2's goals
     - ``signoff/pnc_12.toml``
   * - Own checks of the regions and of the Liberty views against 1.1's
     - ``signoff/checks/regions.tcl``, ``signoff/checks/handoff_liberty.py``
   * - LEF abstract (equal to 1.1's), Liberty at SS and FF, constraints for
       the top
     - ``handoff/1.2/``
   * - GDS, netlist, SPEF at SS and FF
     - built by ``make r12`` (not kept in the repository)
   * - Notes for the hub
     - ``doc/integration.rst``, Release 1.2
   * - Review
     - ``doc/design_review.rst``, G1 to G5 and H1 to H4
   * - Run records
     - ``runs/``, r13 to r18

Releases 1.0 and 1.1 stay as they were: ``make`` still builds their files
with the sums of their release notes, and their views in ``handoff/`` and
``handoff/1.1/`` are unchanged.

Built files
===========

The built files are not kept in the repository. Built from this commit at
8 threads, release 1.2's have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/eco/synth/pnc.v`` (release 1.1's synthesis, which the layout
       starts from)
     - ``1302a4cb40572ff449c1dad899b5a6b713a81f9d1ea3489affe5cb4b7675c782``
   * - ``build/r12/flow/final.def``
     - ``60d474124edda72b657e6b39886288cd5e7b4b389a8ad4203e47a0098526766f``
   * - ``build/r12/flow/final.gds``
     - ``49170cbb237fd36df498d4a4cc1f9d185b12914c155e9a04001a3604f7fb40aa``
   * - ``build/r12/views/pnc.v`` (final netlist)
     - ``7fb612c5f42f96762c3a5c54d809f41dc3a80fc6840711f1356168d487f5fa87``
   * - ``build/r12/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``41fc84448533f8040c5de0a5367ee6be5bc576e55557259c2962f8a11e6c7a13``

Results
=======

From run r16, whose built files are those above; run r17 built them again
from a clean checkout with the same sums.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1
     - Release 1.2
   * - Logic power at TT on the workload
     - 24.73 mW
     - 23.12 mW (target at most 23.2)
   * - Clock network power at TT
     - 6.26 mW
     - 4.89 mW (target at most 5.0)
   * - Setup at SS (func), hold at FF
     - +36.0 ps, +7.5 ps
     - +27.0 ps, +8.4 ps
   * - Static IR drop
     - 1.05%
     - 1.03%
   * - Cell area, placed cells
     - 5,870 um2, 39,684
     - 5,821 um2, 39,471
   * - Hold cells
     - 1,634
     - 1,410
   * - ``clk`` skew at SS (sign-off)
     - 12.2 ps
     - 12.3 ps
   * - ``clk`` insertion and pin load in the Liberty views
     - \-
     - within 10 ps and 1 fF of 1.1's

Checks that passed
==================

- Run r17, ``make signoff`` on a clean checkout of commit d4f5224:
  release 1.0 ``SIGNOFF PASS`` (30 checks) and its own checks (12),
  release 1.1 ``SIGNOFF PASS`` (31) and its own checks (12), both with the
  sums of their release notes; release 1.2 ``SIGNOFF PASS`` (31, the
  record of r16's figures among them), with the sums above, and its own
  checks 13 of 14, the hand-off check failing. ``make signoff`` ended with
  exit 2 on that check alone.
- Run r16, the whole sign-off of this layout: 29 checks passed, among them
  frozen (ports, pins, pin order and outline as 1.1's), goals (logic and
  clock power, IR drop, cell area, setup, hold), equivalence with the
  synthesis, gate-level simulation, slack at SS, TT and FF in both modes,
  IR drop, DRC and LVS; ``rebuilt`` passed on the renewed views.
- Sign-off's ``rtl`` check passed with the note "not a full proof". Run
  r16 proved the final netlist equal to release 1.1's RTL in full with the
  project's own equivalence run (``make r12-equiv``), 1,267 of 1,267
  compare points in 233 s.
- Own checks (``make r12-checks``, 13 of 14 passed): regions (every unit
  94.0% or more inside its region), floorplan, utilization, SLVT, loop
  delay, clock tree, aspect, four-state reset simulation and ring of eight
  on the patched RTL, scan shift through all eight chains, LEF, Liberty
  and eight copies.
- CI (``.ci/run``) on a fresh clone of commit d4f5224: 11 steps passed,
  among them 1.2's early sign-off on its synthesized netlist, in 600 s.
- Run r18, ``signoff run signoff/pnc_12.toml --release`` on r17's
  checkout: ``SIGNOFF PASS``, 31 checks, nothing open, in 407 s.

What stays open
===============

- The interface arcs of the Liberty views are not within 5 ps of 1.1's,
  so the own hand-off check fails: ``sym_out`` leaves earlier (on average
  28 ps at SS and 12.5 ps at FF at 20 ps slews and 5 fF) and ``sym_in``
  needs a longer hold (9.6 ps and 5.6 ps), because the regions put the
  port registers at their pins. Matching every pin would cost about
  0.12 mW and 500 cells, which the power and hold-cell targets do not
  leave room for. The hub times these ports with 1.2's views.
- The memories have typical views only, as in 1.0 and 1.1, so power and IR
  drop are estimates.
- The ECO stage's repair branch was not needed on this layout: after the
  hold cells were taken out, hold stayed at +8.5 ps.
