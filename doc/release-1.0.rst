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
