=====================================================================
r27, r28: spare cells, regions re-derived, and the memories' M6
=====================================================================

Two layouts of release 1.4 from the synthesis of r26, each through every
stage of ``speed/`` at 8 threads and a whole ``signoff run
signoff/pnc_14.toml`` (not recorded).

r27 added the spare cells (``speed/spare_cells.tcl``, a stage between
global placement and the scan stitch: 29 groups, 406 cells, 40.6 um2), the
regions re-derived from r26's unit areas at 1.2's fills
(``speed/regions.tcl``) and M6 pairs every 1.35 um in the memories' grid.
r28 built those M6 pairs as a grid of their own, after the others (files
of commit 87162d8).

.. list-table::
   :header-rows: 1

   * - Figure
     - r26
     - r27
     - r28
   * - Setup after the tree's repair, estimate
     - +25.1 ps
     - +24.1 ps
     - +21.8 ps
   * - Overflow of the first global routes, final
     - 133, 0
     - not kept
     - 2,390, 0
   * - Setup at SS, func (sign-off)
     - +32.9 ps
     - +32.5 ps
     - +26.1 ps
   * - Hold at FF (sign-off)
     - +10.0 ps
     - +7.7 ps
     - +7.4 ps
   * - Static drop (sign-off)
     - 1.093% (VSS, 7.65 mV)
     - 1.060% (VSS, 7.42 mV)
     - 0.853% (VSS, 5.97 mV; VDD 5.05 mV)
   * - Logic, clock power at TT
     - 26.48, 5.61 mW
     - 26.58, 5.66 mW
     - 26.53, 5.64 mW
   * - Cell area, placed cells
     - 5,924 um2, 39,618
     - 5,954 um2, 39,866
     - 5,951 um2, 39,933
   * - ``clk`` skew, own measure on the extraction
     - 17.5 ps
     - not measured
     - 17.1 ps
   * - Sign-off
     - FAIL: structure, rebuilt, goals (IR), record
     - FAIL: goals (IR), record
     - FAIL: record only

r27's sign-off passed structure with no ``[[allow]]`` for the spares:
their outputs are open, so no net is a constant, and the entry that r26's
configuration held matched nothing. Its final netlist was proved equal to
release 1.1's RTL in full, spare flops and all: 1,267 of 1,267 compare
points in 354 s at 4 threads.

In r27 the drop barely moved (7.65 to 7.42 mV at the delay memories). The
DEF showed why: with M6 in the memories' grid, the grid generator cut the
core's M6 straps at the memory column (x 6.84 to 22.92 um), so the
memories' current lost the sideways path on M6 that the estimate of r26
had kept. Built as a grid of its own after the others, the core's straps
stay whole over the column and the new pairs sit between them, as in the
estimate; r28 then dropped 0.853%, on VSS at slice 2's memory.

The closer M6 over the memories takes M6 tracks from the signals that
cross the memory column, and the first global routes of r28 were 2,390
tracks short (133 in r26), on M6 at the column. The router's later
iterations took that to 39, 1 and then 0. Usage at the end: M2 to M7 13.0,
19.3, 22.7, 11.4, 19.5 and 12.2%. Setup after the tree's repair fell by
2.3 ps against r27 and at sign-off by 6.4 ps, which leaves 16 ps over the
goal.

The own clock-tree check on r28's extraction read 17.1 ps of skew against
15 ps; the other own checks were not run on r28. Hold cells by class
(``make reports`` on r28): 1,643 in all, 951 at input ports, 219 at memory
inputs, 213 on scan inputs, 176 between registers, 54 at output ports and
30 on untimed endpoints.
