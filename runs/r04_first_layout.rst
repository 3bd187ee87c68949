================================
r04: first layout through GDS
================================

The flow ran from synthesis to GDS in about 3 minutes on 8 threads. The
figures below are the layout tool's own, from its extraction, except the
last row.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Hold (ps)
     - Notes
   * - detailed placement
     - +14.8
     - +8.8
     - 37,593 cells, 10.7% SLVT, ideal clocks
   * - tree repair
     - -17.3 to +26.6
     - -38.2 to +5.3
     - 1,141 hold buffers, 39,500 cells
   * - global route
     - +21.9
     - +8.7
     - overflow 0
   * - detailed route
     - +29.0
     - +6.7
     - 1,332 violations at the first pass, 0 at the end
   * - sign-off timing of the final layout
     - +33.7 (SS)
     - +21.7 (SS), +7.1 (FF)
     - TNS 0

Three problems were found and fixed on the way.

The synthesized tone filter met the clock only by synthesis' own estimate
and missed it by 18.6 ps once the clock tree was in. A late cell derate of
1.10 in synthesis (5% over the layout's) gave -1.3 ps after the tree, and
repair closed the rest; a path margin on the filter alone gave -12.7 ps.

The router left about 1,380 violations at the delay macros' pin column, the
same with a wider keep-out. It dropped V4 vias onto the pins from the M5
track over them, whose M4 enclosure reached into the macro next to its M4
supply bar, and the M5 landings of pins 0.144 um apart shorted. An M5
routing keep-out 0.1 um wide over each pin column, so that every pin is
reached on M4 from the side, left 0 violations.

The tree builder, left free, spent skew on timing and the repair then put
in 3,955 hold buffers; with the skew bounded to 20 ps it put in 1,141.

Trees at SS after extraction: ``clk`` reaches 5,424 registers at a mean of
200.6 ps, every register within 25 ps of the mean; the five memories are
clocked 52 to 63 ps early for their hold. ``ring_clk`` reaches 552
registers at 99.6 ps with a spread of 3.7 ps.
