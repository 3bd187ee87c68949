=========================================
r40: release 1.5's release run
=========================================

``signoff run signoff/pnc_15.toml --release --out
build/signoff/pnc_15_release3`` ran on commit 61461d7 (r39's views, the
rows that r37 recorded) from 09:25 to 10:01, 2,142 s, with nothing else of
sign-off running. It ended ``SIGNOFF PASS``, with nothing open and no
check left out (the report's ``release`` is true, ``not_run`` empty):

::

   PASS  lock         3 of 3 items passed, 3 s
   PASS  rebuilt      7 of 7 items passed, 7 s
   PASS  equiv        6 of 6 items passed, 321 s
   PASS  frozen       16 of 16 items passed, 335 s
   PASS  slack        45 of 45 items passed, 462 s
   PASS  gatesim      24 of 24 items passed, 646 s
   PASS  power        4 of 4 items passed, 828 s
   PASS  ir           2 of 2 items passed, 949 s
   PASS  rtl          7 of 7 items passed, 2129 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnc_15: 31 passed; not applicable: antenna, levels, faults

The other checks (placement, grid, size, structure, bench, macros, design,
crossings, coverage, mutants, electrical, parasitics, corners, lvs,
routing, drc, exceptions, clocks, constrained, sdc) passed as well.

Excerpts of its report:

- ``rebuilt``: the LEF and both constraints files equal the built ones,
  and the four Liberty views differ in 0 entries from r39's rebuilt views.
- ``frozen``: 0 changes on base layers, clock tree, ports, pins, pin order
  and outline, and on each of V4, M5, V5, M6, V6, M7, V7, M8, V8 and M9.
- ``goals``: setup +0.026334 ns at SS in ``func`` and +4.9912 ns in
  ``shift`` (at least 0.01); hold +0.008478 ns at FF in both (at least
  0.006); logic 26.646 mW (at most 28.3), clock 5.6423 mW (at most 6);
  cell area 5,932.1 um2 (at most 6,700); IR drop 0.852% (at most 1.05);
  die 13,566 um2 (at most 13,570).
- ``record``: each of the 22 figures equals r37's row in
  ``runs/signoff.csv``.
- ``equiv``: 305 of 305 outputs and 5,995 of 5,995 registers' next states
  equal to the synthesis of 1.5's RTL, at a patience of 12.
- ``rtl``: 305 of 305 outputs and 4,959 of 5,995 registers' next states
  proved equal to the RTL, the rest without a difference in 64 random runs
  of 20,000 cycles, as for 1.4; it is not a full proof, which
  ``make metal-equiv`` gives (r36).
- ``mutants``: 28 of 30 caught (93.3%), control 20 of 20; the survivors 3
  and 26 are the delay line's reset that releases 1.0 and 1.1 have.
- ``coverage``: 99.4% of lines, 99.3% of branches.

The built files that it read have the sums of release notes 1.5 (final
DEF 2c7bdcd2162c, GDS 27f46c03fb84).

Release 1.5 is tagged ``v1.5`` on commit 61461d7, on which this run ran;
the commits after it add documents and run records only.
