=============================================================
r25: the own clock-tree check holds each release's skew bound
=============================================================

Release 1.3 misses its own ``clk`` skew target, 15.5 ps against at most
15 ps (r21), but ``make r13-checks`` reported 13 passed and ``make
signoff`` ended with PASS for 1.3. The clock-tree check printed the skew
and compared it with nothing, so the miss stood in no row of
``signoff/pending``, and only the README called it not met.

The check now reads a bound in ps from ``CLOCK_SKEW_BOUND`` and faults
when the skew of the flops on ``clk`` lies above it. Each release's make
gives the bound that its specification states. Releases 1.2 and 1.3 state
at most 15 ps by the own measure, so ``R12_LEVEL`` and ``R13_LEVEL`` set
15. Releases 1.0 and 1.1 state no bound on that skew (the 30 ps of the
budgets is sign-off's port register skew), so their levels set none and
the check prints ``none stated in the release's specification``. The
memories' skew and ``ring_clk``'s are printed as before, without a bound.

The check seen to fail
======================

Each run is ``make check-clock-tree`` on a final layout and its extracted
parasitics, at 4 threads, in about 5 s, with the check's folder outside
the release's build folder.

.. list-table::
   :header-rows: 1

   * - Layout
     - Bound
     - Skew
     - Last line
   * - 1.2 (``build/r12``)
     - 10 ps
     - 15.4 ps
     - ``CHECK clock_tree: FAIL, 1 fault``
   * - 1.2
     - 15 ps
     - 15.4 ps
     - ``CHECK clock_tree: FAIL, 1 fault``
   * - 1.3 (``build/r13``)
     - 15 ps
     - 15.5 ps
     - ``CHECK clock_tree: FAIL, 1 fault``
   * - 1.0 (``build/flow``)
     - none
     - 13.5 ps
     - ``CHECK clock_tree: PASS``
   * - 1.1 (``build/eco/flow``)
     - none
     - 13.4 ps
     - ``CHECK clock_tree: PASS``

.. code-block:: text

   Clock clk
     buffer levels                      3 to 6
     flops                              5423
       insertion min, mean, max (ps)    207.8, 215.6, 223.1
       skew (ps)                        15.4
     fault: clk skew of the flops is 15.37 ps, above the bound of 10 ps
   ...
   CHECK clock_tree: FAIL, 1 fault

A bound that is not a number (``15ps``) stops the check with an error.

Release 1.2 misses the bound too
================================

With the real bound, 1.2's layout fails as well. The specification and
runs r15 and r17 gave 1.2's own skew as 12.7 ps, read by the clock report
of ``make r12-reports``. That report walks the tree through buffers,
inverters and clock gates only, so it stops at the tree's HB1xp67 delay
cells (4 in 1.2's tree, 2 in 1.3's) and leaves out the registers behind
them. The check traces every flop's clock pin back to the port. A scratch
script on the same layouts split the flops:

.. list-table::
   :header-rows: 1

   * - Release
     - Flops behind a delay cell
     - Their late arrival at SS
     - The others
     - Skew, others only
     - Skew, every flop
   * - 1.2
     - 92 of 5,423
     - 217.1 to 223.1 ps
     - 207.8 to 220.5 ps
     - 12.7 ps
     - 15.4 ps
   * - 1.3
     - 18 of 5,423
     - 207.7 to 214.1 ps
     - 198.6 to 212.8 ps
     - 14.2 ps
     - 15.5 ps

In 1.2 the latest registers are the PLL's lock and step counters and the
history's record counters, each behind a delay cell. Release 1.3's figure
of 15.5 ps was already the check's. Both misses now stand in
``signoff/pending``, ``pnc_12.clock_tree`` and ``pnc_13.clock_tree``, with
their figures, the tries of r22 for 1.3 and what was not tried. The clock
report itself is unchanged and still leaves those registers out.

Release 1.3's own checks
========================

``make r13-checks THREADS=4`` ran on the existing ``build/r13`` in 52 s.
No stamp changed and no stage, GDS or view was built again. 12 checks
passed, and the clock-tree check failed under its row:

.. code-block:: text

   pnc_13 own checks: 12 passed, 1 failed
   OPEN  pnc_13.clock_tree  Release 1.3's clk skew by the own measure is 15.5 ps ...
   pnc_13 own checks: OPEN pnc_13.clock_tree

``signoff run --only lock`` passed on ``pnc_12`` and ``pnc_13`` with the
new rows (``0 pending rows are not on the locked list``). Release 1.3's
built files keep the sums of its release notes (``final.def``
a0e7a6f9..., ``final.gds`` ef8a5af3..., ``views/pnc.v`` 3c8180dd...,
SPEF 94892fca...).

The bound enters the level's make as a variable and no stamp hashes it.
Every stamp that ``make r13-gds r12-gds r13-views`` would write was
computed before and after the change and compared: the two lists are the
same, and each of 1.3's 25 equals the stamp on disk.

Not run
=======

``make r12-checks`` was not run. The stamps in ``build/r12`` predate a
change of ``relayout/settings.tcl`` that only added a warning message
(r19), so make would redo every stage of 1.2 from the floorplan, and the
folder holds no GDS and no views. 1.2's verdict with the new row is
therefore unseen. A whole ``make signoff`` was not run either.
