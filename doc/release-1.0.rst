===========
Release 1.0
===========

Release 1.0 hands ``pnc`` to the hub's top level: one flat ASAP7 block at
1.125 GHz that the hub places eight times, unchanged. It is signed off by the
whole sign-off run r07 (``SIGNOFF PASS``, 29 checks) and the project's own
checks, and the release run from a clean checkout of this commit is recorded
in ``runs/``.

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - RTL and testbenches
     - ``rtl/``, ``tb/``, ``tests/``
   * - Reference model
     - ``model/pnc_model.py``
   * - Constraints by mode
     - ``constraints/``
   * - Flow, synthesis to GDS, with the ECO stage
     - ``flow/``, ``tools/``, ``Makefile``
   * - LEF abstract, Liberty at SS and FF, constraints for the top
     - ``handoff/``
   * - GDS, netlist, SPEF at SS and FF
     - built by ``make gds views`` (not kept in the repository)
   * - Sign-off configuration and own checks
     - ``signoff/``
   * - Specification, interface, review, integration notes
     - ``doc/``
   * - Run records
     - ``runs/``

The built files are not kept in the repository. Built from this commit at
8 threads, they have these SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/synth/pnc.v`` (synthesized netlist)
     - ``e1ce8083950a4e4458edb8b25149b34a7e0424d01fd4102fdd74a73ba072f594``
   * - ``build/flow/final.def``
     - ``846b33a5bcec0ea028ff09b4f1861424f884b44492e6d9129fdc981d90c8b16b``
   * - ``build/flow/final.gds``
     - ``7ad0be30aeee9da6790381730f2768eaf0230dc6f2b0b872c800e86aaa308a68``
   * - ``build/views/pnc.v`` (final netlist)
     - ``bc4e8881644024c7a38449fb7a6c60647b2f92e7dab4fefee7a165b4b082ef99``
   * - ``build/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``e70bceeea551e3eb7fe532773b21960f94f4ae6442bc4edb04ad797ab7670e92``

The two SPEF files are one extraction, since ASAP7 has one set of
extraction rules.

Results
=======

From the whole sign-off run r07 on the layout built from commit 763241f,
and from the own checks on the same layout (``make checks``), unless the
row says otherwise. Run r08 built release 1.0 (tag ``v1.0``, commit
7a4c6e8) again from a clean checkout, and ``make signoff`` and the release
run both ended ``SIGNOFF PASS`` with the same figures and built files.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - Result
   * - Core clock at SS, 0.63 V, 100 C, 5% OCV
     - 1.125 GHz, setup uncertainty 25 ps
     - setup slack +36.0 ps, TNS 0
   * - Hold at SS and FF
     - uncertainty 8 ps
     - +24.1 ps (SS), +7.5 ps (FF)
   * - Ring clock
     - 200 MHz, setup uncertainty 150 ps
     - worst setup slack +2.360 ns (SS), worst hold +7.5 ps (FF), from the
       timing reports of r10, whose built files equal r07's
   * - Port budgets
     - symbols in 400 ps, out 355 ps, advance enable 490 ps, ring 2.0 ns
     - met, with a port register skew of 8.2 ps (limit 30 ps)
   * - Throughput
     - 16 symbols per enabled cycle
     - 16 (bench workload)
   * - Stall simulation
     - bit-identical to the gap-free run
     - passes (bench run ``stall``)
   * - PLL loop delay
     - at most 7 cycles
     - 6 (bench and netlist count)
   * - Starting utilization
     - 56%
     - 55.9%, and 58.9% after routing
   * - Outline
     - about 1.4 times as tall as wide, die at most 13,570 um2
     - core 96.55 x 135.27 um (1.401), die 98.71 x 137.43 um (13,566 um2)
   * - SLVT share
     - at most 28% of cells
     - 13.9%
   * - Static IR drop
     - at most 3% per rail
     - 1.05% (7.4 mV) on VDD
   * - Routing layers
     - signals M1 to M7, power on M8 and M9
     - signals on M2 to M7, power straps on M8 and M9
   * - Cells
     - about 50,000 placed (estimate)
     - 35,739 after synthesis and 39,620 placed, with TONE_TAPS 16 (the
       specification's section on cells by unit accounts for the
       difference)
   * - Power at TT on the workload
     - \-
     - 71.9 mW (estimate, since the memories' views are typical only)
   * - Clock trees, extracted at SS
     - \-
     - ``clk`` 221 ps mean insertion and 13.5 ps skew, ``ring_clk`` 115 ps
       (own check and ``make reports``)
   * - Hold margin kept for the hub
     - at least 6 ps at FF (the specification's budget)
     - 7.5 ps
   * - Liberty models against flat timing of the netlist and SPEF
     - within 5 ps
     - 0.5 ps at most

The RTL was frozen at commit 094dbe6, with the outline above (56% of the
scan-mapped cell area and the macros). After the freeze an RTL change
needs a reason from a report, a review or a failing test. Flat timing
across a hierarchy does not apply, since the block is one flat level.

Checks that passed
==================

- Whole sign-off r07 on the layout built from commit 763241f:
  ``SIGNOFF PASS``, 29 checks passed, among them bench, coverage, mutants,
  gate-level simulation, equivalence, crossings, slack in both modes at
  SS, TT and FF, IR drop, DRC, LVS, the rebuilt hand-off views and the
  die-area goal. Not applicable: frozen, antenna (the kit has no antenna
  rules), levels, faults, record (written).
- Own checks (``make checks``, 11 passed): floorplan, utilization, SLVT
  share, PLL loop delay, clock trees, aspect, four-state reset simulation,
  the ring of eight, scan shift through all eight chains, the LEF and the
  Liberty models, and eight copies placed and routed to from the LEF.
- Sign-off's ``rtl`` check passed with the note "not a full proof",
  because 1,441 of its 18,877 compare points rest on 20,000 random cycles.
  Run r12 proved the final netlist equal to the RTL in full with the
  project's own equivalence run (``make equiv``), 1,267 of 1,267 compare
  points.
- CI (``.ci/run``) passed on a fresh clone of commit 763241f, 7 steps.

What stays open
===============

Nothing is open in sign-off. These limits stand, each with its reason:

- The memories have typical views only. Their timing takes a 10% derate,
  and the power (71.9 mW) and IR-drop (1.05%) figures are estimates.
- 991 of the 1,634 hold cells sit at the input ports, set by the input
  budgets' minimum delay of 0; the scan chains' share was cut from 1,808
  to 209.
- ``clk`` has six tree stages, about 221 ps, where the distances need five;
  a trunk of the flow's own has not been tried.
- The ECO stage has had nothing to repair, so it is untried on a real miss.
