=====================================================================
r43: release 1.6's first full layout
=====================================================================

``make short-final short THREADS=8`` ran every stage of release 1.6 on the
RTL of commit de6ed60 with the layout scripts of commit c4c10d9, from
synthesis to the views, in about 12 minutes. The run stopped short of a
release: two own checks failed, and it judged the first regions and the
leaf balance.

Synthesis and floorplan
=======================

Synthesis at 888.9 ps gave 35,287 cells and 6,263.4 um2 with the
memories, 4,965.9 um2 without (release 1.1's: 5,007.7 um2), and -72.7 ps
on its own estimate with ideal clocks (1.1's: -70.3 ps). The scan-mapped
cells take 5,434.3 um2, so the fixed core of 1,604 sites by 449 rows
starts at 64.1% with the memories' 1,297.5 um2.

Stages
======

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Cells
     - Note
   * - detailed placement
     - -60.6 (ideal clocks)
     -
     - 37,368
     - slice 1's products; 406 spare cells in 29 groups (1.1%)
   * - tree repair
     - +28.7
     - +6.3
     - 38,729
     - SLVT 12.9%
   * - global route
     - +23.0 (estimate)
     - +8.5
     - 39,317
     - no overflow on any layer; tightest 120% at (14.8, 37.6) over
       slice 1's delay memory, 1.2% of the die above 100%
   * - leaf balance
     - +22.8 (estimate)
     - +9.0
     -
     - skew on the estimate 17.4 to 15.7 ps
   * - detailed route, ECO
     - +30.0
     - +7.6
     - 39,349
     - 0 router violations, SLVT 12.8%

The balance's first round brought the skew on the estimate from 17.4 to
13.4 ps, and its second, which adds delay cells and was kept whatever it
gave, took it back to 16.6 ps. The later rounds, which are kept only when
better, ended at 15.7 ps.

Sign-off
========

``signoff run signoff/pnc_16.toml --only size,equiv,rtl,structure,
crossings,frozen,layout,decks,timing -j 8`` on this layout: 21 checks
passed, ``frozen`` could not run, since 1.5's final DEF names the old
memories, which 1.6's LEFs don't hold (r44 gives it a start without
them). The figures against the locked goals:

.. code-block:: text

   setup_slack_func_SS_ns=0.035134 hold_slack_func_FF_ns=0.007817
   power_mw=70.02 macro_power_mw=47.24 clock_power_mw=4.70
   cell_area_um2=5795.9 die_area_um2=10954
   drop/VDD  0.61671 % (at most 3), 4.32 mV at memory_clock_2 (7.344, 57.51)
   drop/VSS  0.77629 % (at most 3), 5.43 mV at u_slice[1].u_delay.u_sram.u_macro (14.452, 46.464)

Logic power is 22.78 mW (at most 23.2), the drop 0.78% (at most 1.05%),
peaking on VSS at slice 1's delay memory and on VDD at a memory clock
buffer in the strip. Sign-off's skew figure was 15.5 ps.

Own checks
==========

SLVT 12.8%, loop delay 6, starting utilization 64.11%, aspect 1.400, the
four-state run, the ring of eight and the scan shift through all eight
chains passed. Two failed on the layout:

.. code-block:: text

   clk: insertion 209.6 / 218.6 / 225.8 ps, skew 16.2 ps (at most 15)
   history      north      1104    992   89.9%
   cells in no unit  406 (1.06%, at most 1%)

The history recorder's cells outside the north region lay on both sides
of the foot's west edge at x 42.07 (88 of them between x 38 and 43, y 80
to 110), beside the history memory's pins. The floorplan check stopped on
a slip in its own script (fixed), and the LEF, Liberty and eight-copy
checks had no committed views to read yet.

Changes for r44: the north region's foot starts at the history memory's
keep-out (x 41.34) and, under the memory, at x 39.0; eight rows along the
south edge under the tone path stay outside every region for the cells of
no unit; the balance keeps a round that adds delay cells only when it
lowers the skew, and sets it back otherwise.
