=====================================================================
r58: releases 1.5.1 and 1.6.1 built on a clean checkout, release runs
=====================================================================

A fresh clone of commit 4443d55 with an empty build folder under
``/var/cache``: ``make metal short THREADS=8`` (8 min 53 s; this builds
release 1.4 from synthesis on, then 1.5.1's change and 1.6.1's layout),
then ``make metal-checks short-checks`` (42 s): 14 of 14 own checks on
1.5.1 and 13 of 13 on 1.6.1. Every built file that the release notes of
1.5.1 and 1.6.1 list has its sum there (12 of 12), and so do 1.4's
synthesis netlist and final DEF.

Then, in that clone, one whole sign-off at a time:

.. code-block:: text

   signoff run signoff/pnc_16.toml --release --out build/signoff/pnc_16_release   490 s
   PASS  frozen       2 of 2 items passed, 113 s
   PASS  equiv        6 of 6 items passed, 121 s
   PASS  slack        45 of 45 items passed, 202 s
   PASS  drc          3 of 3 items passed, 353 s
   PASS  rtl          7 of 7 items passed, 426 s
   PASS  ir           2 of 2 items passed, 451 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnc_16: 31 passed; not applicable: antenna, levels, faults

   signoff run signoff/pnc_15.toml --release --out build/signoff/pnc_15_release   1,320 s
   PASS  frozen       16 of 16 items passed, 116 s
   PASS  slack        45 of 45 items passed, 202 s
   PASS  drc          3 of 3 items passed, 352 s
   PASS  ir           2 of 2 items passed, 444 s
   PASS  rtl          7 of 7 items passed, 1070 s
   PASS  equiv        6 of 6 items passed, 1314 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnc_15: 31 passed; not applicable: antenna, levels, faults

The other 23 checks of each run passed as well, and the figures equal
those that r56 and r57 recorded: setup +35.2 ps, hold +8.9 ps and logic
power 22.98 mW for 1.6.1, setup +26.3 ps, hold +8.5 ps and logic power
26.65 mW for 1.5.1. Both mutant checks named only the two delay-line
reset survivors.

``signoff run signoff/pnc_14.toml --only rebuilt,lock`` in the working
tree, after 1.4's hand-off SDC took the new comment on the reset pins:
both passed (7 of 7 rebuilt files). 1.4's full sign-off was not run
again; its last is r55's.
