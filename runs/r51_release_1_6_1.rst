=====================================================================
r51: release 1.6.1, a new layout of 1.6's RTL with the reset mend
=====================================================================

Release 1.6.1 is 1.6's patched RTL with the mend of r49 on top
(``resets/rtl.patch`` through 1.5's tree, ``resets/short_rtl.patch``
after 1.6's patches), laid out with 1.6's outline, floorplan, grid, scripts
and settings. Each layout below is ``make short THREADS=8`` from synthesis
on; the ECO stage's own figures are given as it prints them.

Layouts on the way
==================

.. list-table::
   :header-rows: 1

   * - RTL and settings
     - ``clk`` insertion
     - Skew, setup, hold (ECO stage)
     - Judged by
   * - first form of the mend (command halves from the take)
     - 194 to 209 ps
     - 13.0, +26.5, +8.3 ps
     - not signed off: the RTL changed
   * - link reset with ``ring_rst``, halves through ``link_up``
     - 217 to 230 ps
     - 13.0, +25.1, +9.6 ps
     - own checks: ``rst_late`` in no chain, history unit 87.5% in its
       region; sign-off goals: logic 23.45 mW, clock 5.33 mW
   * - memories left out of the unit vote, placement included
     -
     - 16.8, +17.7, +7.7 ps
     - rejected on skew and setup
   * - the north region's foot 3 um lower (separate build)
     - 217 to 232 ps
     - 15.0, +27.4, +8.3 ps
     - history 87.4%, logic 23.36 mW, clock 5.21 mW
   * - without ``rst_late`` (separate build, a probe)
     - 199 to 211 ps
     - 12.2, +25.8, +5.3 ps
     - shows that the late tree is not ``rst_late``'s own
   * - final: link reset ``link_hold``, cells of no unit by their drivers
     - 198 to 213 ps
     - 13.8, +22.3, +7.9 ps
     - own checks 13 of 13, sign-off below

Two causes stood behind the misses. The chains check took the history's
falling-edge flop ``rst_late``, which has no scan twin, for a flop left out
of the chains; 1.6's settings now name it as kept out, as the
synchronizers are. The power and the late tree came from one cell: an
inverter of the PLL's lock detector whose nets were all wider than the
unit vote takes (16 pins) joined no unit, so the detailed placer put it
in the rows under the tone path that keep cells of no unit. Its register,
``u_pll.u_detect3.g_group[0].value[32]``, followed it to (36.3, 3.8), 85
um from its 32 fellows behind one clock gate. That gate's leaves then
reached 243 ps, the tree's balance aims at its latest group, and every
register came 20 ps later, which cost 0.5 mW of clock power. In 1.6.1
such a cell takes the unit of most of its drivers (``short/regions.tcl``),
149 cells in all. The same rule gives the check's membership, which put
the history unit at 90.1%.

Sign-off and checks
===================

``signoff run signoff/pnc_16.toml --record`` on the final layout, before
the reset crossings' entry was corrected, failed only ``crossings``: the
ring's synchronizers, whose outputs no longer reach the core's link
synchronizer, were still listed as senders. The figures of that run:

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.6 (r45)
     - Release 1.6.1 (r51)
     - Goal
   * - Setup at SS, ``func``
     - +40.7 ps
     - +34.5 ps
     - at least +20
   * - Hold at FF
     - +8.6 ps
     - +7.5 ps
     - at least +6
   * - Logic power at TT
     - 22.98 mW
     - 22.89 mW
     - at most 23.2
   * - Clock network power
     - 4.80 mW
     - 4.77 mW
     - at most 5.0
   * - Cell area
     - 5,837.3 um2
     - 5,821.3 um2
     - at most 6,100
   * - Static drop
     - 0.78%
     - 0.78% (5.43 mV)
     - at most 1.05%
   * - ``clk`` skew, own measure; sign-off's
     - 14.0 ps; 13.7 ps
     - 13.8 ps; 14.3 ps
     - at most 15
   * - SLVT share
     - 13.8%
     - 14.4%
     - at most 28%
   * - Mutants
     - 28 of 30
     - the same two survivors (delay line resets)
     -

Own checks (``make short-checks``): 13 of 13. The final netlist is proved
equal to 1.6.1's RTL (``make short-equiv``): 1,258 of 1,258 compare points
in 206 s on 4 threads.
