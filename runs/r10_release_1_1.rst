===========================================================
r10: both releases from a clean checkout, and release 1.1
===========================================================

A clean clone of commit 4a05dcf, beside the folder that holds the locked
limits and with an empty build folder, ran ``make signoff`` at 8 threads.
It built release 1.0 from the RTL to its views, then release 1.1 (the
patched copy, its synthesis, the ECO stage on 1.0's final database, GDS
and views), and judged each level with the sign-off command and the own
checks.

Release 1.0
===========

.. code-block:: text

   signoff 1.6d: pnc (block, asap7)
   PASS  lock         3 of 3 items passed, 2 s
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  equiv        6 of 6 items passed, 89 s
   PASS  slack        45 of 45 items passed, 194 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pnc: 30 passed; not applicable: frozen, antenna, levels, faults
   checks: 12 passed, 0 failed

The seven built files of 1.0 have the SHA-256 sums of the release 1.0
notes, so the ECO's room in the Makefile, views, checks and CI left 1.0's
build as it was.

Release 1.1
===========

The ECO stage ran on the 1.0 database just built, with the same result as
in r09 (64 cells added, none moved, 128 nets routed anew). Sign-off of
``signoff/pnc_eco.toml``:

.. code-block:: text

   signoff 1.6d: pnc_eco (block, asap7)
   PASS  rebuilt      7 of 7 items passed, 2 s
   PASS  lock         2 of 2 items passed, 2 s
   PASS  bench        16 of 16 items passed, 69 s
   PASS  frozen       7 of 7 items passed, 134 s
   PASS  slack        45 of 45 items passed, 191 s
   PASS  mutants      2 of 2 items passed, 261 s
   PASS  gatesim      24 of 24 items passed, 326 s
   PASS  ir           2 of 2 items passed, 450 s
   PASS  rtl          7 of 7 items passed, 1096 s
   PASS  equiv        6 of 6 items passed, 2631 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       21 of 21 items passed, 0 s
   SIGNOFF PASS pnc_eco: 31 passed; not applicable: antenna, levels, faults
   checks: 12 passed, 0 failed

The frozen check found no change to ports, pins, pin order, outline or the
placement of any start cell, and none to the clock trees beyond the six
flops that its ``except`` names. The goals read 64 cells added (at most
140), 0 moved, 0 resized and 134 nets routed again (at most 300). The
equivalence check proved all 5,977 registers' next states against the
resynthesized patched RTL at patience 12. Setup +36.0 ps and hold +7.5 ps
(FF) are those of 1.0, power is 71.88 mW (estimate) and the drop 1.05%.
The whole ``make signoff`` took 3,506 s.

The six built files of 1.1 have the SHA-256 sums of the release 1.1 notes,
the same as those of the working build of r09.

CI
==

``.ci/run`` on fresh clones with an empty HOME passed on commit aa0e796
(416 s) and on the release commit 20d0a95 (446 s): 10 steps, among them the patched model's tests, the
ECO configuration's lock, design, bench, mutants and coverage, and its
early sign-off on the synthesized patched netlist.

.. code-block:: text

   == ci-eco-model passed in 6 s
   == ci-eco-early passed in 63 s
   == ci-function passed in 409 s
   == ci-eco-function passed in 409 s
   ci: 10 passed, 0 failed
