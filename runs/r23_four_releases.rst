====================================================
r23: the four releases from a clean checkout, and CI
====================================================

A fresh clone of commit 5eb37c3, beside the locked limits, with an empty
build folder, ran ``make signoff`` at 8 threads: it built releases 1.0,
1.1, 1.2 and 1.3 from the committed files, then ran each release's
sign-off and own checks, and ended with one verdict line a release. It
took 9,765 s. Release 1.1's equivalence check took 5,450 s of it, with
CI and the skew trials of r22 on the same machine.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks
     - Verdict
   * - 1.0
     - ``SIGNOFF PASS pnc``, 30 passed
     - 12 passed
     - PASS
   * - 1.1
     - ``SIGNOFF PASS pnc_eco``, 31 passed
     - 12 passed
     - PASS
   * - 1.2
     - ``SIGNOFF PASS pnc_12``, 31 passed
     - 13 passed, the hand-off check failed (listed)
     - OPEN ``pnc_12.handoff_liberty``
   * - 1.3
     - ``SIGNOFF PASS pnc_13``, 31 passed (record among them: 22 of 22
       figures as r21's)
     - 13 passed
     - PASS

From the end of its log:

.. code-block:: text

   SIGNOFF PASS pnc_12: 31 passed; not applicable: antenna, levels, faults
   pnc_12 own checks: 13 passed, 1 failed
   pnc_12 own checks: OPEN pnc_12.handoff_liberty
   SIGNOFF PASS pnc_13: 31 passed; not applicable: antenna, levels, faults
   pnc_13 own checks: 13 passed, 0 failed
   pnc_13 own checks: PASS
   pnc: PASS
   pnc_eco: PASS
   pnc_12: OPEN pnc_12.handoff_liberty
   pnc_13: PASS

``make signoff`` exited 0: every level is PASS, and release 1.2's is OPEN
on its listed hand-off miss alone.

Every built file has the sum of its release notes: 1.0 (``build/synth/pnc.v``
e1ce8083..., ``build/flow/final.def`` 846b33a5..., ``final.gds``
7ad0be30..., ``build/views/pnc.v`` bc4e8881..., the SPEF e70bceee...),
1.1 (1302a4cb..., 4efb94cf..., e463b3b5..., 1d80a52a..., 70f055e3...),
1.2 (60d47412..., 49170cbb..., 7fb612c5..., 41fc8444...) and 1.3, whose
files equal r21's (``build/r13/flow/final.def`` a0e7a6f9...,
``final.gds`` ef8a5af3..., ``build/r13/views/pnc.v`` 3c8180dd..., the
SPEF 94892fca...), so r21's figures are this checkout's.

CI (``.ci/run``) ran on another fresh clone of the same commit with an
empty HOME, beside this run: ``ci: 13 passed, 0 failed`` in 1,147 s, with
1.3's floorplan check on its stitched placement (21 s) and its early
sign-off (208 s) among the steps.
