=====================================================================
r48: make signoff of the seven releases from a clean checkout
=====================================================================

A fresh clone of commit 05b6565, beside the folder of the locked limits,
with an empty build folder under ``/var/cache``, ran ``make signoff
THREADS=8`` from 19:11 to 21:07 UTC (6,954 s of wall time). The checkout
was not touched during the run, and nothing else ran beside it. It exited
0.

Each release was built in the order of its dependencies, and its
sign-off (at two cores) and own checks started in the background as soon
as its files stood, while the next release was built:

.. list-table::
   :header-rows: 1

   * - Level
     - Built, sign-off started
     - Sign-off
     - Own checks
     - Ended
     - Verdict
   * - ``pnc``
     - 19:14
     - SIGNOFF PASS, 30 passed
     - 12 of 12
     - 20:23
     - PASS
   * - ``pnc_eco``
     - 19:16
     - SIGNOFF PASS, 31 passed (equivalence 5,588 s)
     - 12 of 12
     - 21:07
     - PASS
   * - ``pnc_12``
     - 19:19
     - SIGNOFF PASS, 31 passed
     - 12 of 14; ``clock_tree`` and ``handoff_liberty`` fail, both listed
     - 20:27
     - OPEN
   * - ``pnc_13``
     - 19:23
     - SIGNOFF PASS, 31 passed
     - 12 of 13; ``clock_tree`` fails, listed
     - 20:31
     - OPEN
   * - ``pnc_14``
     - 19:31
     - SIGNOFF PASS, 31 passed
     - 13 of 13
     - 20:40
     - PASS
   * - ``pnc_15``
     - 19:35
     - SIGNOFF PASS, 31 passed
     - 13 of 13
     - 20:49
     - PASS
   * - ``pnc_16``
     - 19:42
     - SIGNOFF PASS, 31 passed
     - 13 of 13
     - 20:49
     - PASS

The build of all seven took 31 minutes. Every built file has the sum of
its release notes: the five sums that each of the release notes of 1.0
to 1.6 lists, 35 in all, were all found among the clean build's files.
Release 1.1's equivalence check (5,588 s), the longest single step, set
the end of the run, which took about half of r41's 13,585 s for six
releases one after another.

The end of the log:

.. code-block:: text

   SIGNOFF PASS pnc_16: 31 passed; not applicable: antenna, levels, faults
   pnc_16 own checks: 13 passed, 0 failed
   pnc_16 own checks: PASS
   pnc: PASS
   pnc_eco: PASS
   pnc_12: OPEN pnc_12.clock_tree; pnc_12.handoff_liberty
   pnc_13: OPEN pnc_13.clock_tree
   pnc_14: PASS
   pnc_15: PASS
   pnc_16: PASS
