=====================================================================
r30: release 1.4 signed off at 1.25 GHz
=====================================================================

The north column's foot moved down to y 90.00 (commit 5707b8d's
``speed/regions.tcl``), and every stage of ``speed/`` ran again from the
synthesis of r26 at 8 threads. A whole ``signoff run signoff/pnc_14.toml
--record`` then gave:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 295 s
   PASS  slack        45 of 45 items passed, 454 s
   PASS  goals        10 of 10 items passed, 0 s
   N/A   record       20 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS pnc_14: 30 passed; not applicable: antenna, levels, faults, record

``make speed-checks`` passed 13 of 13 own checks (``pnc_14 own checks:
PASS``). The final netlist was proved equal to release 1.1's RTL in full
(1,267 of 1,267 compare points in the equivalence rule with 1.4's views).

Release 1.4 against release 1.2
===============================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r16, r17)
     - Release 1.4 (r30)
   * - ``clk`` period
     - 888.9 ps
     - 800 ps
   * - Synthesized cells, SLVT share in synthesis
     - 35,845 (1.1's synthesis at 889 ps)
     - 35,632 at 800 ps, 17.6%
   * - Placed cells, SLVT share of them
     - 39,471, 13.9% (1.0)
     - 39,748 (406 spare cells in), 23.1%
   * - Cell area
     - 5,821 um2
     - 5,932 um2 (goal at most 6,700)
   * - Operand flops in SLVT
     - none
     - 602 (SDFHx2 and SDFHx3)
   * - Flops added to the function, spare flops
     - \-
     - 0, 29
   * - Worst setup by class after the tree's repair (estimate):
       derotators, filter, interpolator, PLL, other
     - +26.6 ps in all
     - +24.1, +21.7, +27.6, +19.7, +26.9 ps
   * - Endpoints within 90 ps of the period, same classes
     - not counted
     - 298, 210, 99, 56, 94
   * - Worst setup by class on the extraction
     - \-
     - +26.0, +19.8, +26.2, +27.4, +39.9 ps
   * - Setup at SS / TT / FF, func (sign-off)
     - +27.0 / +235.7 / +264.8 ps
     - +26.3 / +185.1 / +221.7 ps
   * - Setup at SS, shift
     - +5,118.3 ps
     - +4,990.6 ps
   * - Hold at SS / TT / FF (func and shift alike)
     - +28.1 / +15.1 / +8.4 ps
     - +25.5 / +15.5 / +8.5 ps
   * - Hold cells: scan, memory inputs, input ports, register to
       register, other
     - 131, 307, 881, 82, 9 (1,410)
     - 174, 208, 913, 176, 27 (1,498; 25 of the others on untimed ends)
   * - Region fill, final layout: strip, tone, slices, north
     - 35.8, 62.6, 65.2 to 67.0, 54.0%
     - 35.3, 63.2, 64.4 to 65.7, 53.0%
   * - Units inside their regions
     - 94.0% or more
     - 93.4% or more (history recorder)
   * - Global routing: overflow of the first routes, final; usage M2 to
       M7
     - 210, 0; 15.7% in all
     - 2,230, 0; 13.4, 19.5, 22.6, 11.0, 19.7, 11.7%
   * - ``clk`` tree: stages, branch buffers, stand-ins, gates
     - 5 (6 behind a delay cell), 21 BUFx16f
     - 5 to 7, 21 BUFx16f, 17 stand-ins, 90 gates
   * - ``clk`` insertion at SS, late: min / mean / max (own)
     - 207.8 / 215.5 / 220.5 ps
     - 222.3 / 229.2 / 236.8 ps
   * - ``clk`` skew at SS: own, sign-off's
     - 15.4 (over every flop, r25), 12.3 ps
     - 14.5, 14.7 ps (bound 15 ps)
   * - Memories' clock at SS, min / mean / max
     - 144.4 / 158.6 / 165.6 ps
     - 129.5 / 139.0 / 146.6 ps
   * - ``ring_clk`` at SS, min / mean / max, skew
     - about 1.1's
     - 93.3 / 94.4 / 95.8 ps, 2.5 ps
   * - Static drop, VDD and VSS
     - 1.03% (7.19 mV)
     - 0.73% (5.13 mV, strip, at the memory clock buffer memory_clock_2), 0.85%
       (5.96 mV, slice 2's memory)
   * - Power at TT on the workload, logic (less the memories)
     - 70.37, 23.12 mW
     - 76.99, 26.65 mW (goal at most 28.3)
   * - Clock network, registers, other logic
     - 4.89, 11.03, 7.20 mW
     - 5.64 (goal at most 6.0), 12.75, 8.25 mW
   * - Internal, switching, leakage
     - 42.02, 8.63, 0.72 mW
     - 47.45, 9.77, 0.77 mW
   * - Wire, vias (sign-off)
     - 206,652 um, 379,014
     - 210,340 um, 384,965
   * - Scan chains on ``clk``, on ``ring_clk``
     - 772 or 773, 542
     - 776 or 777 with the spare flops, 542

The specification derived five stages and about 205 to 215 ps of
insertion at SS for 1.2's floorplan without 1.2's root delay cells. The
built tree has five stages to most registers (six and seven behind delay
cells and the stand-ins' leaves), and its registers' mean is 229.2 ps at
SS, 14 ps over the derivation and 14 ps over 1.2's, which carried delay
cells at the root to match 1.1: the balance on the global routes lifted
the earliest groups to the aim of the latest, and added 31 delay cells.

The power rose by the clock rate, 11%: logic 26.65 mW against 1.2's
23.12 mW at 1.125 GHz (25.7 mW at the new clock rate), and the clock
network 5.64 mW against 5.43 mW at the new rate. The first global routes
were short by 2,230 tracks, on M6 at the memory column where the
memories' M6 pairs take tracks; the router cleared them in its later
iterations.

What is open
============

Nothing of release 1.4's targets. The history recorder's share of its
region is 93.4% on the final layout but 84.2% after detailed placement
(the own regions check on ``6_detail_place``: cells below the north
column's foot and in the gap west of the history memory, which no region
holds). Why the share rises between detailed placement and the final
layout was not examined. The target is judged
on the final layout, so CI runs the floorplan check on the placement and
not the regions check. The skew stands 0.5 ps under its bound
and hold at FF 2.5 ps over the hub's budget. The memories have typical
views only, so power and IR are estimates. A clean checkout rebuilt this
layout with the same sums in r32.
