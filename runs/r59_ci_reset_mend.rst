=====================================================================
r59: CI on fresh clones of commit 4443d55
=====================================================================

``.ci/run`` on a fresh clone of commit 4443d55 with an empty build folder
under ``/var/cache`` and an empty HOME, twice.

The first run (13:35 to 13:44 UTC) ran beside r58's clean build of
releases 1.4, 1.5.1 and 1.6.1 on 8 threads. It ended with 22 passed and
1 failed: in ``ci-metal-function`` the sign-off's mutant check could not
start one of its bench scripts,

.. code-block:: text

   ERROR mutants      0 of 1 items passed, 36 s
           error run: the bench did not start: prlimit: failed to execute
           .../signoff/ci_metal/mutants/bench0/test=scan.sh: Text file busy
   SIGNOFF FAIL pnc_15 (not signed off): 4 passed; failed: mutants

The same check passed on the same commit in r57 and r58 and in the second
run below, so the failure lies in starting the script, not in the design;
its cause inside the sign-off command was not looked into. It stays
listed here as a failed run.

The second run (14:19 to 14:28 UTC) had the machine to itself:

.. code-block:: text

   == ci-prepare passed in 57 s
   == ci-equiv passed in 280 s
   == ci-early passed in 74 s
   93 passed in 4.58s
   == ci-metal-model passed in 5 s
   == ci-metal-compat passed in 2 s
   == ci-function passed in 460 s
   == ci-metal-function passed in 460 s
   == ci-short-function passed in 460 s
   119 passed in 6.11s
   == ci-short-model passed in 460 s
   == ci-resets-edge passed in 460 s
   == ci-resets-edge-faults passed in 460 s
   == ci-short passed in 460 s
   ci: 23 passed, 0 failed

It took 524 s of wall time. ``ci-resets-edge-faults`` is the new step.
