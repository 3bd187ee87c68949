=====================================================================
r38: make signoff of the six releases from a clean checkout
=====================================================================

A fresh clone of commit 82ce3ae, beside the folder of the locked limits,
with an empty build folder under ``/var/cache``, ran ``make signoff
THREADS=8`` from 04:44:53 to 08:09:27 (12,274 s of wall time, 205 minutes).
Release 1.5's sign-off run r37 and CI ran beside its first part. While the
run was in release 1.1's level, the checkout was fast-forwarded to commit
d3416e2, which adds release 1.5's rows in ``runs/signoff.csv`` (written by
r37's ``--record`` run) and documents, and nothing that any build step
reads, so that 1.5's ``record`` check had its row; without it that check
fails, as it did in r37.

Built files
===========

The first part built every release from the committed files and ended at
05:06 (about 21 minutes). Every built file has the SHA-256 sum of its
release notes (first 12 digits):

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
       94f145ae30d9 (each SPEF)

The files are, for each release, the synthesized netlist where it has its
own, the final DEF, the GDS, the final netlist and the SPEF, as in r33.

Sign-off and own checks
=======================

.. list-table::
   :header-rows: 1

   * - Level
     - Sign-off
     - Own checks
     - Verdict
   * - ``pnc``
     - 05:06 to 05:20, SIGNOFF PASS, 30 passed
     - 12 of 12
     - PASS
   * - ``pnc_eco``
     - 05:21 to 06:50, SIGNOFF PASS, 31 passed (equivalence 5,299 s)
     - 12 of 12
     - PASS
   * - ``pnc_12``
     - 06:50 to 07:06, SIGNOFF PASS, 31 passed
     - 12 of 14; ``clock_tree`` and ``handoff_liberty`` fail, both listed
     - OPEN
   * - ``pnc_13``
     - 07:07 to 07:22, SIGNOFF PASS, 31 passed
     - 12 of 13; ``clock_tree`` fails, listed
     - OPEN
   * - ``pnc_14``
     - 07:22 to 07:38, SIGNOFF PASS, 31 passed
     - 13 of 13
     - PASS
   * - ``pnc_15``
     - 07:39 to 08:08, SIGNOFF PASS, 31 passed (``record`` 22 of 22,
       RTL check 1,747 s)
     - 13 of 13
     - PASS

``make signoff`` exited 0. The end of the log:

.. code-block:: text

   SIGNOFF PASS pnc_15: 31 passed; not applicable: antenna, levels, faults
   pnc_15 own checks: 13 passed, 0 failed
   pnc_15 own checks: PASS
   pnc: PASS
   pnc_eco: PASS
   pnc_12: OPEN pnc_12.clock_tree; pnc_12.handoff_liberty
   pnc_13: OPEN pnc_13.clock_tree
   pnc_14: PASS
   pnc_15: PASS

Release 1.5's figures are r37's: setup +26.3 ps at SS, hold +8.5 ps at FF,
logic 26.65 mW, clock network 5.64 mW, IR drop 0.852%.

CI
==

``.ci/run`` on a fresh clone of commit 82ce3ae (empty HOME, CI=true),
beside r37: ``ci: 17 passed, 0 failed`` in about 860 s of wall time
(04:35 to 04:49), among them ``ci-metal-model``, ``ci-metal-compat`` (12 of
12 of release 1.1's runs on 1.5's RTL) and ``ci-metal-function``.

Not done
========

- ``signoff run signoff/pnc_15.toml --release`` on the recorded rows, and
  the tag ``v1.5``. Done in r40, on commit 61461d7 after r39
  rebuilt the views: SIGNOFF PASS, 31 passed; tag ``v1.5``.
