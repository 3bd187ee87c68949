=====================================================================
r37: whole sign-off of release 1.5, and its record
=====================================================================

``signoff run signoff/pnc_15.toml --release`` ran on r36's second build
(commit 2313eef) from 04:19 to 04:50, at the tool's own thread count, with
nothing else of sign-off running. Every check passed but one:

::

   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  frozen       16 of 16 items passed, 261 s
   PASS  equiv        6 of 6 items passed, 276 s
   PASS  mutants      2 of 2 items passed, 283 s
   PASS  slack        45 of 45 items passed, 369 s
   PASS  gatesim      24 of 24 items passed, 503 s
   PASS  power        4 of 4 items passed, 609 s
   PASS  drc          3 of 3 items passed, 614 s
   PASS  ir           2 of 2 items passed, 685 s
   PASS  rtl          7 of 7 items passed, 1837 s
   PASS  goals        10 of 10 items passed, 0 s
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pnc_15: run once with --record, and commit it
   SIGNOFF FAIL pnc_15 (not signed off): 30 passed; failed: record; not applicable: antenna, levels, faults

A first ``--release`` run, on r36's first build, was stopped during its RTL
check when the second build replaced that layout; every check that had
ended by then had passed, and ``record`` had not yet run. A partial run of ``equiv`` and
``rtl`` on the first build before it had passed ``equiv`` in 76 s and was
stopped in ``rtl`` as well.

The ``record`` check compares a run's main figures with the level's row in
``runs/signoff.csv``, which a run with ``--record`` writes; 1.5 had none
yet. The same command then ran with ``--record`` and ``--only`` on the
checks that give those figures (bench, size, placement, routing, power,
slack, exceptions, constrained, sdc), and the rows are committed with this
record. The ``--release`` run is to be repeated on them.

Figures
=======

.. list-table::
   :header-rows: 1

   * - Figure
     - Goal
     - Release 1.4 (r30)
     - Release 1.5
   * - Setup at SS, func
     - at least +10 ps
     - +26.3 ps
     - +26.3 ps, ``cfg_coef[26]`` to the tone filter's products, as 1.4
   * - Setup at SS, shift
     - at least +10 ps
     - +4,991 ps
     - +4,991 ps
   * - Hold at FF, func and shift
     - at least +6 ps
     - +8.5 ps
     - +8.5 ps
   * - Logic power at TT on the workload
     - at most 28.3 mW
     - 26.65 mW
     - 26.65 mW
   * - Clock network power at TT
     - at most 6.0 mW
     - 5.64 mW
     - 5.64 mW
   * - Cell area
     - at most 6,700 um2
     - 5,932 um2
     - 5,932 um2
   * - Static IR drop
     - at most 1.05%
     - 0.852% VSS, 0.733% VDD
     - 0.852% VSS, 0.733% VDD
   * - Die area
     - at most 13,570 um2
     - 13,566 um2
     - 13,566 um2
   * - ``clk`` skew, sign-off's
     -
     - 14.7 ps
     - 14.7 ps

The slack, power and drop are 1.4's to the figures' last digit: the change
adds 18 gates on paths with more than 160 ps to spare, and their switching
on the workload rounds away.

Equivalence with the synthesis of 1.5's RTL proved every register (5,995)
in 276 s at a patience of 12. The RTL check proved every output and 4,959 of
5,995 registers' next states, and the rest (the interpolator's and
derotators' products) showed no difference in 64 random runs of 20,000
cycles, as for 1.4. Mutants: 28 of 30 caught, the two survivors in the
delay line's reset that releases 1.0 and 1.1 have. Coverage: 99.4% of
lines, 99.3% of branches.

Not done
========

- The ``--release`` run on the recorded rows. Done in r40 (SIGNOFF PASS, 31 passed).
