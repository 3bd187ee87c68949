=========================================================================
r41: make signoff of the six releases from a clean checkout of one commit
=========================================================================

A fresh clone of commit eb66f4a, beside the folder of the locked limits,
with an empty build folder under ``/var/cache``, ran ``make signoff
THREADS=8`` from 10:35 to 14:21 (13,585 s of wall time). The checkout was
not touched during the run. CI ran beside its first 24 minutes. It exited
0.

Built files
===========

The build ended at about 11:13. Every built file has the SHA-256 sum of
its release notes (first 12 digits), release 1.5's SPEF that of r39:

.. list-table::
   :header-rows: 1

   * - Release
     - Sums
   * - 1.0
     - e1ce8083950a, 846b33a5bcec, 7ad0be30aeee, bc4e88816440,
       e70bceeea551
   * - 1.1
     - 1302a4cb4057, 4efb94cfe7ff, e463b3b5ebaa, 1d80a52a5457,
       70f055e3d5db
   * - 1.2
     - 60d474124edd, 49170cbb237f, 7fb612c5f42f, 41fc84448533
   * - 1.3
     - a0e7a6f9cd9f, ef8a5af34bc8, 3c8180ddc3fa, 94892fca8a93
   * - 1.4
     - 97c22961a935, d19d5587fa70, f836a43b4c7b, 89240d56c228,
       1058962b919a
   * - 1.5
     - b48165f2ef4e, 2c7bdcd2162c, 27f46c03fb84, 571ddedc8aaf,
       76f45835dfbd (each SPEF)

Sign-off and own checks
=======================

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Verdict
   * - ``pnc``
     - SIGNOFF PASS, 30 passed (ended 11:32)
     - 12 of 12
     - PASS
   * - ``pnc_eco``
     - SIGNOFF PASS, 31 passed (equivalence 5,347 s, ended 13:03)
     - 12 of 12
     - PASS
   * - ``pnc_12``
     - SIGNOFF PASS, 31 passed (ended 13:18)
     - 12 of 14; ``clock_tree`` and ``handoff_liberty`` fail, both listed
     - OPEN
   * - ``pnc_13``
     - SIGNOFF PASS, 31 passed (ended 13:33)
     - 12 of 13; ``clock_tree`` fails, listed
     - OPEN
   * - ``pnc_14``
     - SIGNOFF PASS, 31 passed (ended 13:50)
     - 13 of 13
     - PASS
   * - ``pnc_15``
     - SIGNOFF PASS, 31 passed (``rebuilt`` 7 of 7 on r39's views,
       ``record`` 22 of 22, ended 14:20)
     - 13 of 13
     - PASS

The end of the log:

.. code-block:: text

   pnc_15 own checks: 13 passed, 0 failed
   pnc_15 own checks: PASS
   pnc: PASS
   pnc_eco: PASS
   pnc_12: OPEN pnc_12.clock_tree; pnc_12.handoff_liberty
   pnc_13: OPEN pnc_13.clock_tree
   pnc_14: PASS
   pnc_15: PASS

CI
==

``.ci/run`` on a fresh clone of commit eb66f4a (empty HOME, CI=true),
beside this run's build: ``ci: 17 passed, 0 failed`` in 1,423 s of wall
time. Alone it took about 860 to 940 s (r38, and the run before it); the
clean build at 8 threads beside it slowed it past the 20 minutes.
