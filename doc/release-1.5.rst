===========
Release 1.5
===========

Release 1.5 is release 1.4 with a loss-of-lock flag, made as a metal-only
change of 1.4's routed layout so that wafers of 1.4 held before their metal
layers can take it. Bit 4 of the status word (fetch kind 1), ``lost``, is
set by every loss of lock and cleared by the fetch that copies it, and the
ID reads 0x504E4303. Everything else is release 1.1's function, cycle for
cycle, at 1.4's 1.25 GHz.

The change uses 18 of 1.4's spare cells in four groups near the logic that
they join. It taps 1.4's own decodes of ``locked``, ``in_lock``,
``acc_run`` and LOCK.length == 0, and its wiring is on M2 to M4 with vias
V1 to V3. No cell is added, removed, resized or moved, the fill is
unchanged, and V4 and every layer above it are 1.4's. The picture
(``make metal-picture``) shows the spares used in red, those left in blue
and the new wiring by layer.

.. image:: layout_metal_zoom.png
   :width: 300

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification: the flag's set term in full, the metal-only change,
       targets
     - ``doc/plan.rst``, Release 1.5
   * - Interface: bit 4 of the status word, the ID, the ring-reset window
     - ``doc/interface.rst``, Loss-of-lock flag (release 1.5)
   * - Patches on release 1.1's patched RTL, model and testbench; the
       change's steps, make rules and CI steps
     - ``eco/metal/``
   * - Design description
     - ``eco/metal/design.json``
   * - Sign-off configuration, with the locked limits of 1.4 and the frozen
       check of the metal-only change against 1.4's final DEF
     - ``signoff/pnc_15.toml``, ``signoff/pnc_15.limits.toml``
   * - LEF abstract, Liberty at SS and FF in both modes, constraints for the
       top
     - ``handoff/1.5/``
   * - GDS, netlist, SPEF at SS and FF
     - built by ``make metal`` (not kept in the repository)
   * - Notes for the hub
     - ``doc/integration.rst``, Release 1.5
   * - Review
     - ``doc/design_review.rst``, U1 to U3
   * - Run records
     - ``runs/``, r36 to r41

Releases 1.0 to 1.4 keep their scripts, views and built files; nothing
that 1.5 adds rebuilds them. The change needs 1.4's final routed database,
which ``make metal`` builds first from the committed files.

Built files
===========

The same folders now build release 1.5.1 (its own release notes give its
sums); release 1.5's files below are built from tag ``v1.5``.

The built files are not kept in the repository. Built at 8 threads from
commit 61461d7's scripts (runs r36 and r39), release 1.5's have these
SHA-256 sums. The SPEF is run r39's: the final database now keeps 1.4's
layer resistance and capacitance, which changed the SPEF and the Liberty
views and no other file.

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/metal/synth/pnc.v``
     - ``b48165f2ef4e7e79e670f520e4290d070e2a54725b707f3c6f671a0b34d36a5d``
   * - ``build/metal/flow/final.def``
     - ``2c7bdcd2162c85dce6db8f24d6b5547f710ec88d8bc0031fca316207cbe5417e``
   * - ``build/metal/flow/final.gds``
     - ``27f46c03fb84facdbba25e8e41a34a16dcd8fa5a59895cb6dd3fb632bdaeff2c``
   * - ``build/metal/views/pnc.v`` (final netlist)
     - ``571ddedc8aafebbc8a9abe333399709d873d00165e9a827ce71dd58619c25060``
   * - ``build/metal/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``76f45835dfbdfb37e3e116da0fe4297bd7fea8e58399a8f755a57c711b4d1675``

Results
=======

From runs r37 and r40 (sign-off), r36 (the change) and r39 (the views),
beside release 1.4's run r30.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.4
     - Release 1.5
   * - Function
     - 1.1's, ID 0x504E4302
     - 1.1's with ``lost`` in bit 4 of the status word, ID 0x504E4303
   * - Setup at SS, func and shift
     - +26.3 ps, +4,991 ps
     - +26.3 ps, +4,991 ps (target at least +10), the same paths as 1.4's
   * - Hold at FF, func and shift
     - +8.5 ps
     - +8.5 ps in both (target at least +6, no cell added)
   * - Logic power at TT on the workload
     - 26.65 mW
     - 26.65 mW (target at most 28.3)
   * - Clock network power at TT
     - 5.64 mW
     - 5.64 mW (target at most 6.0)
   * - Cell area, spare cells included
     - 5,932 um2
     - 5,932 um2 (target at most 6,700): the same cells
   * - Static IR drop
     - 0.85% on VSS, 0.73% on VDD
     - 0.85% on VSS, 0.73% on VDD (target at most 1.05)
   * - Die area
     - 13,566 um2
     - 13,566 um2 (target at most 13,570)
   * - Base layers, clock tree, ports, pins, outline
     - \-
     - 1.4's (frozen check: 0 changes)
   * - Masks from V4 up
     - \-
     - 1.4's (frozen check: 0 changes on V4 to M9)
   * - Cells added, removed, resized, moved
     - \-
     - 0, 0, 0, 0; 40 nets routed again, 14 of them tapped and kept
   * - Wire on M2, M3, M4 against 1.4
     - \-
     - -9.3, +172.3, +98.9 um; vias V1 to V3 +17, +67, +176
   * - ``clk`` skew, own measure; sign-off's
     - 14.5 ps, 14.7 ps
     - 14.5 ps, 14.7 ps (target at most 15)
   * - SLVT share of placed cells
     - 23.1%
     - 23.1% (target at most 28%)
   * - Unit regions
     - 93.4% or more
     - 93.3% or more (the history recorder, 940 of 1,008 cells; target at
       least 90%): no cell moved, and the used spares join units by their
       neighbours' vote
   * - Routing
     - DRC and LVS pass
     - no violation, open or short; DRC and LVS pass
   * - Equivalence
     - 1,267 of 1,267
     - equal to the synthesis of 1.5's RTL (sign-off), and proved in full
       against 1.5's RTL, 1,267 of 1,267 compare points (r36)
   * - Spare cells
     - 406
     - 18 used, 388 left (330 logic cells and flops, and the 58 tie cells)

Checks that passed
==================

- Run r40, ``signoff run signoff/pnc_15.toml --release`` on commit
  61461d7 with the rows that r37 recorded: ``SIGNOFF PASS pnc_15: 31
  passed``, nothing open, in 2,142 s. Its ``rebuilt`` check holds the
  views in ``handoff/1.5/`` that r39 rebuilt, and ``record`` matched all
  22 figures. Release 1.5 is tag ``v1.5``.
- Run r41, ``make signoff`` of the six releases on a clean checkout of
  commit eb66f4a: every built file with the sums above and those of
  releases 1.0 to 1.4, and ``pnc_15`` PASS (SIGNOFF PASS, 31 passed; own
  checks 13 of 13). CI on a fresh clone of eb66f4a: 17 passed.
- Run r37, ``signoff run signoff/pnc_15.toml --release`` on r36's build
  (commit 2313eef): every check passed but ``record``, which failed
  because ``runs/signoff.csv`` had no row for ``pnc_15`` yet, so the
  verdict was ``SIGNOFF FAIL`` (30 passed). Among them: frozen (base
  layers, clock tree, ports, pins, pin order, outline and V4 to M9, each
  with 0 changes), equivalence with the synthesis of 1.5's RTL (5,995 of
  5,995 registers, 276 s, at a patience of 12), RTL (305 of 305 outputs
  proved, 4,959 of 5,995 registers by proof and the rest over 64 random
  runs of 20,000 cycles, 1,837 s), bench (12 runs), gate-level simulation
  of the synthesized and the final netlist from four starts each, mutants
  (28 of 30, the two survivors of releases 1.0 and 1.1), coverage (99.4%
  of lines), DRC, LVS, slack at SS, TT and FF in both modes, clocks,
  constraints, power, IR drop, the goals, and ``rebuilt`` on the views in
  ``handoff/1.5/`` as they were before r39. Run r37 then recorded the figures (``--record``).
- Own checks (``make metal-checks``, 13 passed, r39 on its views): floorplan and chains,
  utilization, aspect, SLVT share, loop delay, clock tree with its bound,
  four-state reset and ring of eight, scan shift through every chain, LEF,
  Liberty at SS and FF in both modes, eight copies placed and routed to
  from 1.5's LEF, and the unit regions.
- The final netlist proved equal to 1.5's RTL in full, 1,267 of 1,267
  compare points (``make metal-equiv``, r36).
- Release 1.1's twelve runs on 1.5's RTL with the ID and bit 4 of a status
  word set aside: 12 of 12 pass (``make metal-compat``).
- CI (``.ci/run``) on a fresh clone of commit 82ce3ae with an empty HOME:
  17 steps passed, among them 1.5's model tests, release 1.1's runs on
  1.5's RTL and the functional sign-off checks of ``pnc_15``.

What stays open
===============

- The memories have typical views only, so power and IR are estimates.
- The skew stands 0.5 ps under its bound, as 1.4's.
- The timing views are 1.5's own: against 1.4's they move by at most
  0.3 ps, but for ``ring_node_id[0]``'s hold time, which eases by up to
  36.5 ps (integration notes, Release 1.5; run r39). Views built before
  commit 61461d7 moved by up to 5.5 ps in ``clk`` insertion and 8.5 ps in a
  few arcs, from a final database without the layers' resistance.
- The bench list of ``pnc_15`` holds twelve runs, the most that sign-off
  takes, so the stall run with seed 2 stands aside for the ``lost`` run;
  it runs among release 1.1's runs on 1.5's RTL (``make metal-compat``).
- In the own proof the flag's spare flop takes its RTL register's name in
  a copy of the netlist, since the proof's search does not pair it by
  behaviour (r36).
- The ring-reset window of the interface description (U2) is tested at its
  middle, not at its edges, and the ``acc_run`` term of the set term is
  redundant with ``locked``, so no test can catch a mutant that drops it.
