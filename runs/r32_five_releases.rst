=====================================================================
r32: the five releases from a clean checkout, and CI
=====================================================================

A fresh clone of commit 74371aa, beside the folder of the locked limits,
with an empty build folder under ``/var/cache``, ran ``make signoff`` at
8 threads from 21:45. Its first part, which builds every release's
results from the committed files, ended at about 22:06 (about 21 minutes,
beside a CI run and release 1.4's release run). Every built file then
had the SHA-256 sum that its release notes give:

.. list-table::
   :header-rows: 1

   * - Release
     - Files compared
     - Result
   * - 1.0
     - ``build/synth/pnc.v``, ``build/flow/final.def``, ``final.gds``,
       ``build/views/pnc.v``, ``pnc_ss.spef``, ``pnc_ff.spef``
     - all equal
   * - 1.1
     - ``build/eco/synth/pnc.v``, ``build/eco/flow/final.def``,
       ``final.gds``, ``build/eco/views/pnc.v``, both SPEF
     - all equal
   * - 1.2
     - ``build/r12/flow/final.def``, ``final.gds``,
       ``build/r12/views/pnc.v``, both SPEF
     - all equal
   * - 1.3
     - ``build/r13/flow/final.def``, ``final.gds``,
       ``build/r13/views/pnc.v``, both SPEF
     - all equal
   * - 1.4
     - ``build/speed/synth/pnc.v``, ``build/speed/flow/final.def``,
       ``final.gds``, ``build/speed/views/pnc.v``, both SPEF
     - all equal, so r30's layout is rebuilt exactly

The second part runs the sign-off and the own checks of each level in
turn (``pnc``, ``pnc_eco``, ``pnc_12``, ``pnc_13``, ``pnc_14``). The first
level ended at 22:29:

.. code-block:: text

   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels, faults
   pnc own checks: 12 passed, 0 failed
   pnc own checks: PASS

The other four were still to come when this record was written; 1.1's
equivalence alone took 5,450 s in r23, so they need about two and a half
hours more. Their verdicts are not yet known and are not claimed here.

CI
==

``.ci/run`` on a fresh clone of commit 085ed15 (empty HOME, CI=true):
``ci: 14 passed, 0 failed`` in 968 s of wall time (21:48:54 to 22:05:02),
beside the clean build above and the release run of r31. The streams of
1.3 and 1.4 ran side by side with the other steps at 4 threads each:

.. code-block:: text

   == ci-equiv passed in 428 s
   == ci-early passed in 168 s
   == ci-function passed in 824 s
   == ci-eco-function passed in 824 s
   == ci-r13 passed in 824 s
   == ci-speed passed in 824 s
   ci: 14 passed, 0 failed

(The background jobs' times count from their common start.) A first CI on
commit 39a8e88 failed on two steps: the streams raced on a shared stamp
and rebuilt 1.1's patched copy under each other (fixed by stamps written
under the shell's own name, commit 07d6b95), and 1.4's floorplan check on
the stitched placement found global placement's cells in the memories'
keep-outs (the check now runs after detailed placement, commit 7851702).

The session ended while the other four levels ran, so their verdicts
never came. The whole ``make signoff`` was run again from a clean
checkout in r33.
