=====================================================================
r33: make signoff of the five releases from a clean checkout
=====================================================================

A fresh clone of commit fc5d055, beside the folder of the locked limits,
with an empty build folder under ``/var/cache``, ran ``make signoff
THREADS=8`` from 22:52 to 01:57 (11,127 s of wall time, 185 minutes). The scratch runs r34 and
r35 and a CI run (below) ran beside it at 4 threads or fewer. r32 had begun the same run and
stopped after release 1.0's level, when the session ended.

Built files
===========

The first part built every release from the committed files and ended at
23:13 (about 21 minutes). Every built file has the SHA-256 sum of its
release notes:

.. list-table::
   :header-rows: 1

   * - Release
     - Files compared
     - Sums (first 12 digits)
   * - 1.0
     - ``build/synth/pnc.v``, ``build/flow/final.def``, ``final.gds``,
       ``build/views/pnc.v``, ``pnc_ss.spef`` and ``pnc_ff.spef``
     - e1ce8083950a, 846b33a5bcec, 7ad0be30aeee, bc4e88816440,
       e70bceeea551 (each SPEF)
   * - 1.1
     - ``build/eco/synth/pnc.v``, ``build/eco/flow/final.def``,
       ``final.gds``, ``build/eco/views/pnc.v``, both SPEF
     - 1302a4cb4057, 4efb94cfe7ff, e463b3b5ebaa, 1d80a52a5457,
       70f055e3d5db
   * - 1.2
     - ``build/r12/flow/final.def``, ``final.gds``,
       ``build/r12/views/pnc.v``, both SPEF
     - 60d474124edd, 49170cbb237f, 7fb612c5f42f, 41fc84448533
   * - 1.3
     - ``build/r13/flow/final.def``, ``final.gds``,
       ``build/r13/views/pnc.v``, both SPEF
     - a0e7a6f9cd9f, ef8a5af34bc8, 3c8180ddc3fa, 94892fca8a93
   * - 1.4
     - ``build/speed/synth/pnc.v``, ``build/speed/flow/final.def``,
       ``final.gds``, ``build/speed/views/pnc.v``, both SPEF
     - 97c22961a935, d19d5587fa70, f836a43b4c7b, 89240d56c228,
       1058962b919a

So each release's figures are those of its own runs (r07, r11, r17 and
r25, r21 and r25, r30).

Sign-off and own checks
=======================

The second part ran each level's sign-off and then its own checks:

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Verdict
   * - ``pnc``
     - 23:13 to 23:31, SIGNOFF PASS, 30 passed
     - 12 of 12
     - PASS
   * - ``pnc_eco``
     - 23:33 to 01:09, SIGNOFF PASS, 31 passed
     - 12 of 12
     - PASS
   * - ``pnc_12``
     - 01:10 to 01:26, SIGNOFF PASS, 31 passed
     - 12 of 14; ``clock_tree`` (15.37 ps against 15 ps) and
       ``handoff_liberty`` (4 of 4 views) fail, both listed
     - OPEN
   * - ``pnc_13``
     - 01:27 to 01:40, SIGNOFF PASS, 31 passed
     - 12 of 13; ``clock_tree`` (15.47 ps against 15 ps) fails, listed
     - OPEN
   * - ``pnc_14``
     - 01:41 to 01:56, SIGNOFF PASS, 31 passed
     - 13 of 13
     - PASS

Sign-off runs its steps side by side; release 1.1's took longest, since
its gate-level equivalence step ended 5,786 s after the start (1.2's and
1.3's ended after 281 s and 228 s). ``make signoff`` exited 0. The end of the log:

.. code-block:: text

   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels, faults
   pnc own checks: 12 passed, 0 failed
   pnc own checks: PASS
   SIGNOFF PASS pnc_eco: 31 passed; not applicable: antenna, levels, faults
   pnc_eco own checks: 12 passed, 0 failed
   pnc_eco own checks: PASS
   SIGNOFF PASS pnc_12: 31 passed; not applicable: antenna, levels, faults
   pnc_12 own checks: 12 passed, 2 failed
   pnc_12 own checks: OPEN pnc_12.clock_tree; pnc_12.handoff_liberty
   SIGNOFF PASS pnc_13: 31 passed; not applicable: antenna, levels, faults
   pnc_13 own checks: 12 passed, 1 failed
   pnc_13 own checks: OPEN pnc_13.clock_tree
   SIGNOFF PASS pnc_14: 31 passed; not applicable: antenna, levels, faults
   pnc_14 own checks: 13 passed, 0 failed
   pnc_14 own checks: PASS
   pnc: PASS
   pnc_eco: PASS
   pnc_12: OPEN pnc_12.clock_tree; pnc_12.handoff_liberty
   pnc_13: OPEN pnc_13.clock_tree
   pnc_14: PASS

Release 1.0's and 1.1's clock-tree checks print the skew with no bound
(13.5 ps and 13.4 ps), since their specification states none.

CI
==

``.ci/run`` on a fresh clone of commit 5b79177 (empty HOME, CI=true),
beside release 1.1's sign-off, from 23:53:46: ``ci: 14 passed, 0
failed`` in 960 s of wall time, every stream within 859 s:

.. code-block:: text

   == ci-prepare passed in 85 s
   == ci-equiv passed in 448 s
   == ci-early passed in 179 s
   == ci-function passed in 859 s
   == ci-eco-function passed in 859 s
   == ci-r13 passed in 859 s
   == ci-speed passed in 859 s
   ci: 14 passed, 0 failed

Once this record and the documents that cite it had landed (commit
5f2cd50), ``.ci/run`` ran on a fresh clone of that commit, alone on the
machine: ``ci: 14 passed, 0 failed`` in 712 s, every stream within
632 s.
