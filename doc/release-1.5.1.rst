=============
Release 1.5.1
=============

Release 1.5.1 is release 1.5 with the reset mend, made, like 1.5, as a
metal-only change of release 1.4's routed layout on its spare cells. A
reset pin falls at any moment of its clock's cycle, and up to 1.5 the
core reset reached the history memory's enables and the ring's selects of
registers that it does not clear through logic, between two edges. In
1.5.1 those enables and selects take it only through registers: the
history write enable is ``adv_q && acc_run && !frozen``, the ring's link
reset takes a core reset only through ``link_hold``, and the core's
history command channel clears its acknowledge and both halves through
``link_up``. The function, the ID (0x504E4303), the ports and the timing
of normal operation are 1.5's. What changes at the ports is listed in the
interface description (Resets, releases 1.5.1 and 1.6.1): a core reset
whose first edge ends a recording step writes that step's record, and the
ring side shows a core reset from the edge after it registers it.

The change uses 16 more spare cells (34 of 406 in all) and moves 8 more
pins, on M2 to M4 with vias V1 to V3. Every base layer and every mask
from V4 up is 1.4's.

What is delivered
=================

.. list-table::
   :header-rows: 1

   * - Item
     - Where
   * - Specification of the mend
     - ``doc/plan.rst``, Releases 1.5.1 and 1.6.1
   * - Interface: resets between clock edges
     - ``doc/interface.rst``, Resets
   * - RTL and model patches on release 1.5's patched copies
     - ``resets/rtl.patch``, ``resets/model.patch``
   * - The change on 1.4's spare cells, with 1.5's
     - ``eco/metal/change.tcl``
   * - Bench of resets between clock edges
     - ``resets/reset_edge_tb.sv``, ``resets/bench.mk``, ``resets/resets.mk``
   * - Sign-off configuration and its listed miss
     - ``signoff/pnc_15.toml``, ``signoff/pending``
   * - LEF, Liberty at SS and FF in both modes, constraints
     - ``handoff/1.5/`` (the LEF is 1.4's)
   * - Run records
     - ``runs/``, r49 and r50

The folders and make targets are release 1.5's (``make metal``,
``metal-checks``, ``metal-equiv``, ``metal-compat``), which now build
1.5.1; release 1.5 itself is built from tag ``v1.5``. ``make
resets-edge`` runs the reset bench on 1.5.1 and 1.6.1, and ``make
resets-edge-unmended`` on 1.5 and 1.6 as released, where every scenario
must fail.

Built files
===========

Built at 8 threads (runs r50 and r52), release 1.5.1's files have these
SHA-256 sums:

.. list-table::
   :header-rows: 1

   * - File
     - SHA-256
   * - ``build/metal/synth/pnc.v``
     - ``063fae2b1f2e7ba95eefa55ddd1eb67f9a512a3bbd09452a26d604cb5bafd227``
   * - ``build/metal/flow/final.def``
     - ``b8772c999d78ef02421b1811f229fe4559ea3316d821c88179a569ce609feade``
   * - ``build/metal/flow/final.gds``
     - ``e03f4948f4081fa0409f10c52690772be82e9a863922972e98ca83631ac890a0``
   * - ``build/metal/views/pnc.v`` (final netlist)
     - ``00d72faffb79bf56f8e421be417571e1bb91617c2af09218d4356ea0b71a0d3e``
   * - ``build/metal/views/pnc_ss.spef``, ``pnc_ff.spef``
     - ``f81a7814adb237c0aebe2024390ab66dcfa3686932407112eb2f79afc31f651a``

Results
=======

From run r52 (sign-off with ``--record`` on the files of commit 8d6412e)
and run r50 (the change), beside release 1.5's run r40.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5
     - Release 1.5.1
   * - Setup at SS, ``func``
     - +26.3 ps
     - +26.3 ps (target at least +10)
   * - Hold at FF
     - +8.5 ps
     - +8.5 ps (target at least +6, no cell added)
   * - Logic power at TT on the workload
     - 26.65 mW
     - 26.65 mW (target at most 28.3)
   * - Clock network power at TT
     - 5.64 mW
     - 5.64 mW (target at most 6.0)
   * - Cell area, spare cells included
     - 5,932 um2
     - 5,932 um2: the same cells
   * - Static IR drop
     - 0.85%
     - 0.85% (target at most 1.05%)
   * - ``clk`` skew, sign-off's
     - 14.7 ps
     - 14.7 ps (target at most 15)
   * - Base layers, clock tree, masks from V4 up
     - 1.4's
     - 1.4's (frozen check)
   * - Spare cells
     - 18 used
     - 34 used, 372 left
   * - Equivalence
     - 1,267 of 1,267
     - 1,267 of 1,267 against 1.5.1's RTL (``make metal-equiv``, 223 s)

Checks that passed
==================

- Run r52: ``SIGNOFF PASS pnc_15: 30 passed``; ``antenna``, ``levels``,
  ``faults`` did not apply and ``record`` wrote the figures to
  ``runs/signoff.csv``. Mutants: the two survivors of 1.5, both delay-line
  resets, and no other.
- Own checks (``make metal-checks``, r52): 13 of 13, the Liberty views
  within 0.07 ps of flat timing at every port.
- The bench (12 runs with the regenerated cases), 1.1's cases on 1.5.1's
  RTL (``make metal-compat``, 12 of 12), the model's tests (93 passed),
  and the reset-edge bench (``make resets-edge``; ``make
  resets-edge-unmended`` fails every scenario on 1.5 as released).

What stays open
===============

- A reset that reaches the recorder's registers unevenly at its first
  edge can still let the edge after write a partly reset record, or write
  at a partly reset address: 1.5.1 has no falling-edge copy of the reset,
  since its clock tree is 1.4's. Found by reasoning; not simulated.
- A ring reset still reaches the transfer registers' load enable between
  two edges, as in 1.5; the core never loads what its first edge leaves.
- The clock gates' enables take the core reset between edges, as in 1.5;
  what they gate is cleared by the reset or reloaded before it is used.
- The memories have typical views only, and 1.5's other open items stand.
