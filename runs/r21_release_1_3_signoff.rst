=============================================================
r21: release 1.3 with the closer M5 grid, signed off
=============================================================

The core's M5 straps run at 2.7 um in place of 5.4 um (``r13/pdn.tcl``,
commit 671416c), so the strip west of the delay column holds two strap
pairs. Everything after the grid ran again from the floorplan's database
at 8 threads. A whole ``signoff run signoff/pnc_13.toml --record`` then
gave ``SIGNOFF PASS pnc_13: 30 passed`` in about 15 minutes, and ``make
r13-checks`` passed 13 of 13 own checks.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 379 s
   PASS  ir           2 of 2 items passed, 927 s
   drop/VDD  0.775 % (at most 3), 5.42 mV at memory_clock_3 (4.644, 89.91)
   drop/VSS  0.61629 % (at most 3), 4.31 mV at u_slice[2].u_delay.u_sram.u_macro (11.764, 75.696)
   SIGNOFF PASS pnc_13: 30 passed; not applicable: antenna, levels, faults, record

``make r13-equiv`` proved the final netlist equal to release 1.1's RTL
in full: 1,267 of 1,267 compare points in 454 s at 4 threads.

The M5 straps take about 12% of the M5 tracks. Global routing saw 74
tracks of overflow in its first routes (17 in r20) and none at the end,
and setup at global routing fell from +27.4 to +21.9 ps on the estimate;
on the extracted layout it is +34.4 ps.

Release 1.3 against release 1.2
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r16, r17)
     - Release 1.3 (r21)
   * - Die, core
     - 98.71 x 137.43 um (13,566 um2); 1,788 sites by 501 rows
     - 91.80 x 127.44 um (11,699 um2); 1,660 sites by 464 rows
   * - Utilization at the start, routed
     - 55.9%, not recorded
     - 65.0%, 68.7%
   * - Region densities (1.2's cells in 1.3's boxes; final layout)
     - strip 35.8%, tone 62.6%, slices 65.2 to 67.0%, north 54.0%
     - strip 39.3%, tone 72.4%, slices 70.6 to 72.0%, north 62.2%
   * - Units inside their regions
     - 94.0% or more
     - 93.3% or more (delay_2 in the strip)
   * - Global routing: final overflow; usage M2 to M7
     - 0; 15.7%
     - 0; 13.9, 20.7, 24.1, 13.3, 20.0, 14.2% (18.0%)
   * - Cell area, placed cells
     - 5,821 um2, 39,471
     - 5,817 um2, 39,337
   * - Wire, vias (sign-off)
     - 206,652 um, 379,014
     - 194,153 um, 380,644
   * - Hold cells: scan, memory inputs, input ports, register to register,
       other
     - 131, 307, 881, 82, 9 (1,410)
     - 136, 301, 857, 85, 57 (1,436; 51 of the others at output ports)
   * - ``clk`` tree: trunk, branch buffers, leaf buffers, stages
     - root, 2 halves, 21 BUFx16f, 457 leaves; 5 (6 behind a delay cell)
     - root, 2 halves, 21 BUFx16f, 456 leaves; 5 (6 behind a delay cell)
   * - ``clk`` insertion at SS, late: min / mean / max (own)
     - 207.8 / 215.5 / 220.5 ps
     - 198.6 / 205.5 / 214.1 ps
   * - At FF
     - 120.7 / 126.5 / 132.8 ps
     - 116.2 / 123.8 / 131.1 ps
   * - ``clk`` skew at SS: own, sign-off's
     - 12.7, 12.3 ps
     - 15.5, 14.2 ps (own target at most 15 ps: missed)
   * - Memories' clock at SS, min / mean / max
     - 144.4 / 158.6 / 165.6 ps
     - 129.9 / 141.2 / 150.6 ps
   * - ``ring_clk`` at SS, min / mean / max
     - 1.1's root cell moved to 1.1's pin load
     - 102.5 / 108.1 / 109.6 ps, root 32.8 um from the pin
   * - Setup at SS / TT / FF, func
     - +27.0 / +235.7 / +264.8 ps
     - +34.4 / +235.6 / +266.9 ps
   * - Setup at SS, shift
     - +5,118.3 ps
     - +5,032.6 ps
   * - Hold at SS / TT / FF (func and shift alike)
     - +28.1 / +15.1 / +8.4 ps
     - +17.2 / +13.8 / +7.3 ps
   * - Static drop, VDD and VSS
     - 1.03% (7.19 mV)
     - 0.78% (5.42 mV, strip, x 4.6 um), 0.62% (4.31 mV, slice 2's
       memory)
   * - SLVT share of cells
     - 13.9% (1.0)
     - 12.1%
   * - Power at TT on the workload, logic (less the memories)
     - 70.37, 23.12 mW
     - 70.35, 23.09 mW
   * - Clock network, registers, other logic
     - 4.89, 11.03, 7.20 mW
     - 4.90, 11.04, 7.14 mW
   * - Internal, switching, leakage
     - 42.02, 8.63, 0.72 mW
     - 42.02, 8.61, 0.72 mW

The specification derived five stages and about 200 to 210 ps of
insertion at SS from the new distances (the farthest register about
170 um from the pin). The built tree has five stages (six behind its 19
delay cells), its farthest register lies 168.5 um from the pin, and its
registers' mean is 205.5 ps at SS, 10 ps less than 1.2's, which carried
delay cells at the root to match 1.1.

The smaller outline costs no power: the wires are 6% shorter and the tree
is 1.2's less its delay cells at the root. The cell area is 1.2's.

What is open
============

The own measure of ``clk`` skew is 15.5 ps against the specification's
15 ps. The earliest registers are slice 2's input port registers
(198.6 ps, behind one leaf buffer of their gate) and the latest the PLL's
lock and step counters (214.1 ps, behind one leaf buffer). The tree is
balanced on the placement's estimate, where every group came within
5.1 ps of the aim at 211.3 ps, and routing spreads it by a few ps more.
Trimming those groups on the routed layout was tried afterwards in r22,
without a gain; balancing on the global routes was not tried. Sign-off's skew figure is 14.2 ps, and
its clock checks pass.

Hold at FF is +7.3 ps, 1.3 ps above the hub's 6 ps budget (1.2: +8.4 ps).
