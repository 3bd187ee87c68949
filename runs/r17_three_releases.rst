=============================================
r17: the three releases from a clean checkout
=============================================

A fresh clone of commit d4f5224, beside the locked limits, with an empty
build folder, ran ``make signoff`` at 8 threads: it built releases 1.0,
1.1 and 1.2 from the committed files, then ran each release's sign-off and
own checks. It took 4,575 s, most of it release 1.1's equivalence check.

.. list-table::
   :header-rows: 1

   * - Release
     - Sign-off
     - Own checks
   * - 1.0
     - ``SIGNOFF PASS pnc``, 30 passed
     - 12 passed
   * - 1.1
     - ``SIGNOFF PASS pnc_eco``, 31 passed
     - 12 passed
   * - 1.2
     - ``SIGNOFF PASS pnc_12``, 31 passed (record among them: 22 of 22
       figures within 2% of r16's)
     - 13 passed, the hand-off check failed

``make signoff`` therefore ended with exit 2, on release 1.2's hand-off
check alone. From its log:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 106 s
   PASS  slack        45 of 45 items passed, 170 s
   PASS  power        4 of 4 items passed, 366 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       22 of 22 items passed, 0 s
   SIGNOFF PASS pnc_12: 31 passed; not applicable: antenna, levels, faults
   func_ss   insertion +3.20 ps (clk)  clk capacitance +0.65 fF (clk)  ring insertion -1.23 ps (ring_clk)
             setup -44.90 ps (ring_in_data[35])  hold -58.47 ps (ring_node_id[0])  output -73.34 ps (sym_out[190])
   CHECK handoff_liberty: FAIL, 4 of 4 views

The hand-off check gives each class's worst margin: the insertion and the
pin load are inside their bounds, the ring clock's insertion is 1.2 ps
beyond the 5 ps that the check allows it at SS, and the interface arcs
fail (README, open items).

Releases 1.0 and 1.1 built their files with the sums of their release
notes (1.0: ``build/synth/pnc.v`` e1ce8083..., ``build/flow/final.def``
846b33a5..., ``final.gds`` 7ad0be30..., ``build/views/pnc.v`` bc4e8881...,
the SPEF e70bceee...; 1.1: 1302a4cb..., 4efb94cf..., e463b3b5...,
1d80a52a..., 70f055e3...). Release 1.2's built files equal those of r16 in
the working tree (``final.def`` 60d47412..., ``final.gds`` 49170cbb...,
netlist 7fb612c5..., SPEF 41fc8444...), so r16's figures are this
checkout's.

CI (``.ci/run``) ran on another fresh clone of the same commit with an
empty HOME, beside this run: ``ci: 11 passed, 0 failed`` in 600 s, with
1.2's early sign-off on its synthesized netlist (68 s) among the steps.

Release 1.2 against release 1.1
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r10)
     - Release 1.2 (r16, r17)
   * - Power at TT on the workload
     - 71.88 mW
     - 70.37 mW
   * - Logic power (power less the memories' 47.16 / 47.25 mW)
     - 24.73 mW
     - 23.12 mW
   * - Clock network, registers, other logic
     - 6.26, 11.09, 7.38 mW
     - 4.89, 11.03, 7.20 mW
   * - Internal, switching, leakage
     - 43.13, 9.03, 0.72 mW
     - 42.02, 8.63, 0.72 mW
   * - Clock tree cells of both clocks (unit map), besides the gates
     - 762
     - 560
   * - ``clk`` leaf buffers, and buffers behind the gates
     - 537, 88
     - 457, 0
   * - Stages from the pin to a register
     - 6
     - 5 (6 behind a delay cell)
   * - ``clk`` insertion at SS, late: min / mean / max (own)
     - 215.1 / 221.2 / 228.5 ps
     - 207.8 / 215.5 / 220.5 ps
   * - At FF
     - 123.2 / 127.5 / 136.0 ps
     - 120.7 / 126.5 / 132.8 ps
   * - Skew at SS: own, sign-off's
     - 13.4 ps, 12.2 ps
     - 12.7 ps, 12.3 ps
   * - Memories' clock at SS, min / mean / max
     - 153.6 / 166.5 / 173.5 ps
     - 144.4 / 158.6 / 165.6 ps
   * - Hold cells: scan, memory inputs, input ports, register to register,
       other
     - 209, 211, 991, 221, 2 (1,634)
     - 131, 307, 881, 82, 9 (1,410)
   * - Cell area, placed cells
     - 5,870 um2, 39,684
     - 5,821 um2, 39,471
   * - Wire, vias
     - 206,622 um, 378,784
     - 206,652 um, 379,014
   * - Setup at SS / TT / FF, func
     - +36.0 / +240.2 / +271.0 ps
     - +27.0 / +235.7 / +264.8 ps
   * - Setup at SS, shift
     - +5,100.6 ps
     - +5,118.3 ps
   * - Hold at SS / TT / FF (func and shift alike)
     - +24.3 / +13.8 / +7.5 ps
     - +28.1 / +15.1 / +8.4 ps
   * - Static IR drop
     - 1.05% (7.37 mV)
     - 1.03% (7.19 mV)
   * - Units inside their regions
     - 11 of 16 units short of 90% (PLL 0.2%, tone filter 68.8%)
     - all 16 at 94.0% or more; regions at 35.8% (strip), 62.6%
       (tone), 65.2 to 67.0% (slices) and 54.0% (north) density

The clock network gives 1.37 mW of the 1.61 mW, mostly the 88 buffers that
the tree builder put behind the gates in 1.1 and the leaves' smaller
cells; the regions give the rest, through the other logic's wires (r13).
