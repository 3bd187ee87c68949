=====================================================================
r45: release 1.6's layout, sign-off and own checks
=====================================================================

``make short THREADS=8`` built release 1.6 from the files of commit
e90a7ba in ``build/short``, every stage from synthesis to the views. It
came out the same as r44's last build in its own folder (final DEF
e84e34e0b077... in both). On that layout ran ``signoff run
signoff/pnc_16.toml --record -j 10`` (1,402 s), ``make short-checks``,
``make short-equiv THREADS=4`` and ``make short-compat``. The hand-off
views then went to ``handoff/1.6`` (commit 9b34e06), which the sign-off
had read from the working tree, and the recorded figures to
``runs/signoff.csv`` (commit b0768d6).

Sign-off
========

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 5 s
   PASS  bench        16 of 16 items passed, 275 s
   PASS  equiv        6 of 6 items passed, 275 s
   PASS  frozen       2 of 2 items passed, 250 s
   PASS  slack        45 of 45 items passed, 531 s
   PASS  mutants      2 of 2 items passed, 1214 s
   PASS  ir           2 of 2 items passed, 1321 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnc_16: 30 passed; not applicable: antenna, levels, faults, record

Every other check passed as well. The figures against the goals:

.. list-table::
   :header-rows: 1

   * - Figure
     - r45
     - Goal
   * - Setup at SS, ``func`` / ``shift``
     - +40.7 / +5,145 ps
     - at least +20 ps
   * - Hold at FF, both modes
     - +8.6 ps
     - at least +6 ps
   * - Logic power at TT (70.22 - 47.24 mW)
     - 22.98 mW
     - at most 23.2 mW
   * - Clock network power
     - 4.80 mW
     - at most 5.0 mW
   * - Cell area
     - 5,837.3 um2
     - at most 6,100 um2
   * - Static drop
     - 0.78% (VSS, 5.44 mV at slice 1's delay memory, 14.45, 46.46); VDD
       0.57% at a memory clock buffer in the strip (7.34, 57.51)
     - at most 1.05%
   * - Die area
     - 10,954 um2
     - at most 11,000 um2
   * - Symbols a cycle
     - 16
     - 16

Sign-off's skew figure is 13.7 ps, with 39,609 placed cells at 68.6%.
The leaf balance's setup floor was 20 ps on its estimate, which read
+30.9 ps before and after the balance; the extraction read +34.9 ps
before the ECO stage's trim and sign-off +40.7 ps.

Own checks and proofs
=====================

``make short-checks``: 13 of 13. The skew of ``clk`` is 14.0 ps (insertion
197.0 / 205.9 / 211.0 ps), SLVT 13.8%, loop delay 6, starting utilization
64.11%, every unit 91.6% or more in its region (the history recorder
96.7%), 0.84% of cells in no unit, the four-state run, the ring of eight,
the scan shift through every chain, the LEF and Liberty checks and the
eight copies placed and routed from the LEF.

``make short-equiv``: the final netlist equal to 1.6's RTL, 1,258 of
1,258 compare points proved, in 461 s at 4 threads. ``make
short-compat``: 13 of 13 runs of release 1.5's cases pass on 1.6's RTL,
seven of them against 1.6's expected values in the listed fields.
