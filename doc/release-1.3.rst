===========
Release 1.3
===========

Release 1.3 is release 1.1's function in a smaller outline: a core of
1,660 sites by 464 rows at 65% starting utilization, and a die of
91.80 x 127.44 um (11,699 um2), 13.8% less than releases 1.0 to 1.2. The
function, the registers, the ID (0x504E4302), the ports and the pin order
are 1.1's. The outline, the pin places, the power pins, the clock
insertion and the interface arcs are new, so the hub places it anew from
its LEF and times it with its views.

Three delay memories stand in one column and slice 0's in a second, the
unit regions are packed to 60 to 72%, the power grid has M5 straps at
2.7 um, and the ``clk`` tree is 1.2's design built for the new distances.
The picture (``make r13-picture``) shows the cells by unit and the
regions.

.. image:: layout_units_13.png
   :width: 400

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification: outline, memory arrangement and distances, pins,
       regions and densities, power grid, clock tree, targets
     - ``doc/plan.rst``, Release 1.3
   * - Layout stages and settings of 1.3, its make rules and CI steps
     - ``r13/``
   * - Sign-off configuration, with the locked limits of 1.3 and the frozen
       check of ports and pin order against 1.1's layout
     - ``signoff/pnc_13.toml``
   * - Own checks of 1.3's floorplan, utilization and aspect
     - ``signoff/checks/floorplan_13.tcl``, ``utilization_13.tcl``,
       ``aspect_13.tcl``
   * - LEF abstract, Liberty at SS and FF in both modes, constraints for the
       top
     - ``handoff/1.3/``
   * - GDS, netlist, SPEF at SS and FF
     - built by ``make r13`` (not kept in the repository)
   * - Notes for the hub
     - ``doc/integration.rst``, Release 1.3
   * - Review
     - ``doc/design_review.rst``, K1 to K4 and L1 to L6
   * - Run records
     - ``runs/``, r19 to r24

Releases 1.0, 1.1 and 1.2 stay as they were: ``make`` still builds their
files with the sums of their release notes, and their views in
``handoff/``, ``handoff/1.1/`` and ``handoff/1.2/`` are unchanged.

Built files
===========

The built files are not kept in the repository. Built from this commit at
8 threads, release 1.3's have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/eco/synth/pnc.v`` (release 1.1's synthesis, which the layout
       starts from)
     - ``1302a4cb40572ff449c1dad899b5a6b713a81f9d1ea3489affe5cb4b7675c782``
   * - ``build/r13/flow/final.def``
     - ``a0e7a6f9cd9fa273be8c82d15652748acbea20cbf399856a78721c54f2e6151b``
   * - ``build/r13/flow/final.gds``
     - ``ef8a5af34bc8c9fdece461d564b5c210045181e2a40433c41e95fed710dabee0``
   * - ``build/r13/views/pnc.v`` (final netlist)
     - ``3c8180ddc3fadc5fc8a2b0054a8c4fdab75ecd8764d2beabf5e50e3b13e36106``
   * - ``build/r13/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``94892fca8a93e9dd285397111c2a0239b07a804cca5d106fee68f1000d7f396d``

Results
=======

From run r21, whose built files are those above.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2
     - Release 1.3
   * - Die area
     - 13,566 um2
     - 11,699 um2 (target at most 11,700)
   * - Logic power at TT on the workload
     - 23.12 mW
     - 23.09 mW (target at most 23.2)
   * - Clock network power at TT
     - 4.89 mW
     - 4.90 mW (target at most 5.0)
   * - Setup at SS (func), hold at FF
     - +27.0 ps, +8.4 ps
     - +34.4 ps, +7.3 ps
   * - Static IR drop
     - 1.03%
     - 0.78% (VDD), 0.62% (VSS)
   * - Cell area, placed cells
     - 5,821 um2, 39,471
     - 5,817 um2, 39,337
   * - Hold cells
     - 1,410
     - 1,436
   * - ``clk`` skew at SS: sign-off, own
     - 12.3, 12.7 ps
     - 14.2, 15.5 ps (own target at most 15: missed)
   * - Unit regions
     - 94.0% or more
     - 93.3% or more (delay_2 the lowest, target at least 90%)
   * - Starting utilization, aspect
     - 55.9%, 1.401
     - 65.04%, 1.398, 1,660 sites by 464 rows (core 11,230.1 um2)
   * - Setup at SS (shift)
     - \-
     - +5,033 ps
   * - SLVT share of cells
     - 13.9% (1.0)
     - 12.1% (target at most 28%)
   * - Routing
     - 0 overflow
     - 0 overflow after global routing (r20, r21), DRC and LVS pass
   * - Equivalence with 1.1's RTL
     - proved in full
     - proved in full, 1,267 of 1,267 compare points (``make r13-equiv``,
       454 s)
   * - PLL loop delay, scan chains
     - 6, 772/773 and 542 flops
     - 6, 772/773 and 542 flops

Checks that passed
==================

- Run r23, ``make signoff`` on a clean checkout of commit 5eb37c3: release
  1.0 ``SIGNOFF PASS`` (30 checks) and its own checks (12), release 1.1
  ``SIGNOFF PASS`` (31) and its own checks (12), release 1.2 ``SIGNOFF
  PASS`` (31) with its own checks OPEN on the listed hand-off miss, and
  release 1.3 ``SIGNOFF PASS`` (31, the record of r21's figures among
  them) and its own checks (13). Every built file has the sum of its
  release notes, and 1.3's are those above. ``make signoff`` exited 0.
- Run r21, the whole sign-off of this layout: frozen (ports and pin order
  as 1.1's), goals (die area, logic and clock power, IR drop, cell area,
  setup and hold in both modes), equivalence with the synthesis,
  gate-level simulation, slack at SS, TT and FF in both modes, DRC, LVS
  and ``rebuilt`` on the views in ``handoff/1.3/``.
- ``make r13-equiv`` proved the final netlist equal to release 1.1's RTL
  in full, 1,267 of 1,267 compare points (r21).
- Own checks (``make r13-checks``, 13 passed): 1.3's floorplan
  (outline counts, memories and keep-outs, pins, regions, chains, layers),
  utilization and aspect, SLVT, loop delay, clock tree, four-state reset
  and ring of eight on the patched RTL, scan shift through all eight
  chains, LEF, Liberty, eight copies placed and routed to from 1.3's LEF,
  and the unit regions.
- CI (``.ci/run``) on a fresh clone of commit 5eb37c3: 13 steps passed in
  1,147 s, among them 1.3's floorplan check and its early sign-off.
- Run r24, ``signoff run signoff/pnc_13.toml --release`` on r23's
  checkout: ``SIGNOFF PASS``, 31 checks, nothing open, in 951 s.

What stays open
===============

- The own measure of ``clk`` skew is 15.5 ps against the specification's
  15 ps (sign-off's figure is 14.2 ps, and its clock checks pass). The
  earliest registers are slice 2's input port registers and the latest
  the PLL's lock and step counters, each behind one leaf buffer. The tree
  is balanced on the placement's estimate, where every group came within
  5.1 ps of its aim, and routing spreads it by about 5 ps. Five trims on
  the routed layout (r22, leaf buffers and clock gates resized one step
  either way) all made it worse (17.4 to 26.5 ps), because the resized
  cells' new places and wires move the arrivals more than their sizes do.
  A finer balance on the placement's estimate (r22, sixth try) narrowed
  the spread there from 13.8 to 10.2 ps but left 15.4 ps on the routed
  layout. None was taken. Balancing the leaves on the global routes was
  not tried.
- Hold at FF is +7.3 ps, 1.3 ps above the hub's budget of 6 ps.
- The memories have typical views only, as in earlier releases, so power
  and IR drop are estimates.
