===========
Release 1.2
===========

Release 1.2 is a new layout of release 1.1's RTL that draws less power:
each unit in a region of the floorplan, and a ``clk`` tree of the flow's
own. The function, the registers, the ID (0x504E4302), the pins, the pin
order, the outline and the LEF are 1.1's, and the ``clk`` insertion and
pin load in the Liberty views stay within the hand-off's bounds of 1.1's.
The interface arcs of the views do not (What stays open).

The ``clk`` tree has a trunk down the middle of the core, a branch buffer
for every six clock gates of a region, one leaf level behind each gate,
and a balance of gate and leaf sizes. The picture (``make r12-picture``)
shows the cells by unit and the regions.

.. image:: layout_units_12.png
   :width: 400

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
   * - ``clk`` insertion in the Liberty views, min and max at the first
       slew point
     - 117.8 / 195.2 ps SS, 73.4 / 120.4 ps FF
     - 111.1 / 190.4 ps SS, 74.5 / 117.4 ps FF, 6.8 ps off at most over
       the whole tables (target within 10 ps)
   * - ``clk`` pin capacitance at SS
     - 9.55 fF
     - 9.20 fF (target within 1 fF)
   * - Setup at SS (shift)
     - \-
     - +5,118 ps
   * - Hold cells at the input ports
     - 991
     - 881
   * - Unit regions
     - \-
     - 94.0% or more of each unit's cells in its region (history the
       lowest, target at least 90%)
   * - Pins, pin order, outline against 1.1
     - \-
     - unchanged (frozen, 4 of 4 items), the LEF byte for byte 1.1's

Every limit of release 1.0 holds (r16, 29 checks passed and ``rebuilt``
on the renewed views), and the die is 1.1's, 13,566 um2.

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
  port registers at their pins. The ring, reset and scan pins' arcs
  differ too, and ``ring_clk``'s insertion is 6.2 ps off 1.1's at SS,
  1.2 ps beyond the 5 ps that the specification allows it. The hub times
  these ports with 1.2's views.

  Three tries went at the hand-off timing. The root buffer at the clock
  pin (r14, tries 1 to 4) gave views with a ``clk`` pin capacitance of
  2.76 fF against 1.1's 9.55 fF and a maximum insertion 17 ps over 1.1's.
  The root moved down the trunk until the pin's load was 1.1's, and the
  ring clock's root likewise with 1.1's BUFx16f (r14, try 5, signed off
  in r15), which brought the ``clk`` insertion and pin load within their
  bounds, but the arcs still failed at most pins. The output ports'
  buffers were kept out of hold repair (r15), and the hold cells on paths
  from the input ports were kept when the routed layout's spare hold
  cells came out (r16), since taking them out had raised ``sym_in``'s
  hold time by 5 ps on average. The arcs stayed as in r15.

  Not tried are delay cells to match every pin, which would take about
  500 cells and 0.12 mW against the 224 hold cells and 0.08 mW of logic
  power that the targets leave, and a designed clock offset at the port
  registers, which the skew target (15 ps) and the insertion bound
  (10 ps) rule out.
- The memories have typical views only, as in 1.0 and 1.1, so power and IR
  drop are estimates.
- The ECO stage's repair branch was not needed on this layout: after the
  hold cells were taken out, hold stayed at +8.5 ps.
