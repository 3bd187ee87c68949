====================================================
r13: release 1.2's unit regions, judged at placement
====================================================

Release 1.2 lays out release 1.1's synthesized netlist again
(``build/eco/synth/pnc.v``) on 1.1's fixed outline, with each unit in a
region of the floorplan. Every variant below ran the stages through
detailed placement (``make r12-place``, 8 threads, about 15 s) on the same
netlist; the flow's own settings are 1.0's. The HPWL is the detailed
placer's, and the slack is the ideal-clock setup slack at SS after the port
buffers and electrical repair (stage ``6_detail_place``). Release 1.0's
layout gave 181,183 um and +1.5 ps at that stage.

.. list-table::
   :header-rows: 1

   * - Variant
     - HPWL (um)
     - WNS (ps)
     - What it showed
   * - a: regions kept through detailed placement; the delay lines with
       their slices, slice 0 an L under the tone path
     - 343,308
     - -812
     - the detailed placer keeps every cell that joins no group out of all
       regions: ``sym_out[0]``'s port buffer stood at (57.8, 94.4) um, its
       pin at (98.6, 1.3)
   * - b: as a, regions taken off after global placement
     - 245,573
     - -305
     - ``u_ctrl.cfg_delay`` under the north edge reached slice 0's memory
       address 130 um away through the pointer logic
   * - c: pointers of each delay line in the strip by its memory's pins,
       its read data with its slice, ``cfg_delay`` in the strip; slices
       31.3 um wide along the east edge
     - 216,847
     - -174
     - inter-unit wire 68,001 um against 1.0's 37,918; history with PLL
       11,461 um (2,624 in 1.0), and the PLL stretched into a thin band
       across the tone region's top
   * - d: as c, the north region reaching down beside the history memory
       to the tone region's top (the specification's regions)
     - 192,945
     - -75
     - history with PLL 4,553 um; the rest of the gap to 1.0 is the read
       data from the memories' west pins to the slices east of the tone
       path (about 4,300 um a slice) and the coefficients' transfer from
       the ring node, which toggles only on an apply

The global placer honours the regions: it places each region as a problem
of its own (``GPL-0014 Region name``). Its timing-driven repair then sizes
only the cells outside any region (``GPL-0107``, 34 um2 of a 42 um2 top
level), so the stage ends far below 1.0's +30.8 ps, and the tree repair
makes that up (variant d: +20.7 ps after the tree with the stock tree
builder). The regions therefore serve as fences for global placement
only, and are taken off before the port buffers, the repairs and the
trees come.

Power at this stage
===================

Variant d with 1.1's tree builder setting, routed, and read by sign-off's
power check alone (``signoff run ... --only power,slack,clocks,goals``,
build/r12/so_base):

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.1 (r10)
     - Regions, stock tree
   * - Logic power at TT (mW)
     - 24.73
     - 24.13
   * - Clock network power at TT (mW)
     - 6.26
     - 5.95
   * - Setup at SS / hold at FF (ps)
     - +36.0 / +7.5
     - +30.1 / +7.9

The regions alone took 0.6 mW from the logic. The clock network, at
5.95 mW, was the next thing to change (r14).

Not checked here: the regions' share, which the check of r15 reads on the
final layout.
