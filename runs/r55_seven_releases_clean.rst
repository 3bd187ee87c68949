=====================================================================
r55: make signoff of the seven levels from a clean checkout
=====================================================================

A fresh clone of commit 52374e0, beside the folder of the locked limits,
with an empty build folder under ``/var/cache``, ran ``make signoff
THREADS=8`` from 09:11 to 10:37 UTC (5,185 s of wall time), with nothing
else running and the checkout untouched. The levels ``pnc_15`` and
``pnc_16`` now build releases 1.5.1 and 1.6.1.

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
     - 09:13
     - SIGNOFF PASS, 30 passed
     - 12 of 12
     - 10:04
     - PASS
   * - ``pnc_eco``
     - 09:15
     - SIGNOFF PASS, 31 passed
     - 12 of 12
     - 10:37
     - PASS
   * - ``pnc_12``
     - 09:17
     - SIGNOFF PASS, 31 passed
     - 12 of 14; ``clock_tree`` and ``handoff_liberty`` fail, both listed
     - 10:05
     - OPEN
   * - ``pnc_13``
     - 09:20
     - SIGNOFF PASS, 31 passed
     - 12 of 13; ``clock_tree`` fails, listed
     - 10:08
     - OPEN
   * - ``pnc_14``
     - 09:26
     - killed at 09:36 (out of memory), no verdict line
     - 13 of 13
     - 09:36
     - FAIL
   * - ``pnc_15`` (1.5.1)
     - 09:28
     - SIGNOFF PASS, 31 passed
     - 13 of 13
     - 10:36
     - PASS
   * - ``pnc_16`` (1.6.1)
     - 09:33
     - SIGNOFF PASS, 31 passed
     - 13 of 13
     - 10:22
     - PASS

The run exited 2, on ``pnc_14: FAIL sign-off gave no verdict line``. At
09:36, with seven sign-offs and the build of release 1.6.1 side by side,
the machine's 47 GB ran out and the kernel killed the sign-off process of
``pnc_14`` (4.8 GB resident) after its ``equiv`` check had passed. Its own
checks had run and passed. ``make signoff`` starts every sign-off as soon
as its level is built and sets no bound on how many run at once; r48 ran
the same seven on this machine without running out.

Run again alone in the same clone, ``signoff run signoff/pnc_14.toml -j 2
--out build/signoff/pnc_14_again`` from 10:36 to 11:20 UTC ended
``SIGNOFF PASS pnc_14: 31 passed; not applicable: antenna, levels,
faults``, and the verdict script on that output and the own checks of the
run gave ``pnc_14: PASS``.

The built files against the sums in the release notes: the 27 of
releases 1.0 to 1.4, the six of 1.5.1 and the six of 1.6.1, 39 in all,
match. The twelve sums of releases 1.5 and 1.6 do not, as their folders
now build 1.5.1 and 1.6.1; those releases are built from their tags.
