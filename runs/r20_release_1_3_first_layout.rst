==================================================
r20: first layout of release 1.3, and its drop
==================================================

The first layout of release 1.3 ran from release 1.1's synthesized
netlist through every stage of ``r13/`` at 8 threads (commit dfda13e, with
the M5 pitch of 1.0's grid). It was judged at global routing and after
repair before detailed routing was started, then routed, signed off in
full, and failed one goal: the static drop.

Two starts failed before it. Global placement first stopped with
``GPL-0303`` (no free row area for the top level): the regions tiled all
the ground, and the placer keeps the 130 cells of no unit outside every
region. Eight rows under the tone path were left out of the regions for
them. The ECO stage then stopped, as it must on a miss, because its own
check read the core reset's recovery at the synchronizer in shift mode
(-3,365 ps against a 4 ns input budget) as setup. That check now judges the
clocks' path groups and leaves the asynchronous group to sign-off, which
passes it; 1.2's layout gives the same figure in the flow's timer.

At global routing and after repair
==================================

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (r16)
     - r20
   * - Global placement HPWL
     - 175,196 um
     - 170,256 um
   * - Setup after detailed placement (ideal clocks)
     - -75.3 ps
     - -90.9 ps (TNS -3,333 against -3,770 ps)
   * - Setup, hold after the tree's repair (estimate)
     - +26.6, +6.6 ps
     - +29.7, +5.2 ps
   * - Overflow of the first routes, final overflow
     - 210 tracks, 0
     - 17 tracks, 0 on every layer
   * - Usage by layer, M2 to M7
     - 15.7% in all
     - 13.1, 19.2, 23.8, 13.9, 19.8, 12.9% (17.4% in all)
   * - Tightest area
     - 97% of what detailed routing can fill, at (49.0, 92.3) um
     - 108%, at (39.9, 82.1) um, 0.1% of the die above 100%
   * - Global route wire
     - 283,357 um
     - 266,589 um
   * - Cell area after repair, setup and hold (estimate)
     - 5,838 um2, +20.3, +9.1 ps
     - 5,835 um2, +27.4, +9.0 ps

The tightest area is the corner where the tone region's top meets the
north region and the history memory's keep-out: the PLL's state goes to
the history recorder and the status readback there. It is one gcell wide,
and detailed routing left no violation. With no overflow and setup 7 ps
better than 1.2's at the same point, detailed routing was started.

Whole sign-off
==============

``signoff run signoff/pnc_13.toml`` on the routed layout, 1,056 s:
28 passed, and three failed. ``frozen`` could not run, because 1.1's
final DEF had not been built in that folder, and ``record`` had no row
yet. The goals failed on the drop alone:

.. code-block:: text

   FAIL  goals        10 of 11 items passed, 0 s
           fail ir_drop_pct: 1.6451 (at most 1.05)
   drop/VDD  1.6451 % (at most 3), 11.5 mV at memory_clock_1 (18.9, 35.37)
   drop/VSS  1.6221 % (at most 3), 11.4 mV at memory_clock_1 (18.9, 35.64)

The drop does not peak at the east edge, as the review expected (3.5 mV
there on VDD, 4.0 mV on VSS, with M8 at 5.4 um). It peaks in the strip west
of the delay column (up to 10.3 mV) and at the corner above slice 0's
memory (11.5 mV), at the memory clock buffers (BUFx24). The strip's rows
are 4.5 um long, and 1.0's M5 pitch of 5.4 um gives them one strap pair,
so the thin M1 and M2 rails carry the buffers' current sideways. Run r21
halves the M5 pitch.

Every other goal passed: setup +37.3 ps (SS func), hold +8.3 ps (FF),
logic power 23.04 mW, clock network 4.89 mW, cell area 5,813 um2, die
11,699 um2.
