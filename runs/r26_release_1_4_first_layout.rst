=====================================================================
r26: first synthesis and layout of release 1.4 at 1.25 GHz
=====================================================================

Release 1.1's RTL was synthesized at 800 ps (``tools/synth_speed.tcl``,
effort high) and laid out through every stage of ``speed/`` at 8 threads,
with 1.2's floorplan and regions, the SLVT operand flops of the scan swap,
and the core's M5 at 2.7 um. These are the files of commit 4b81d1b but for
``speed/pdn.tcl``, which had no M6 over the memories yet, and for the
spare cells and the stage that places them, which were not in the chain.
The layout was judged after the tree's repair, then routed, and a whole
``signoff run signoff/pnc_14.toml`` was made on it.

Synthesis
=========

Two efforts were tried on the same RTL and constraints (scratch runs, 4
threads):

.. list-table::
   :header-rows: 1

   * - Effort
     - Cells
     - Area with the memories (um2)
     - Synthesis' estimate of the layout
     - Time
   * - medium
     - 37,474
     - 7,019.8
     - met with 1 ps to spare
     - 16 s
   * - high
     - 35,632
     - 6,892.9
     - met with 2 ps to spare
     - 63 s

The high effort is taken. Its netlist has 17.6% SLVT cells and 5,067 um2 of
cells without the memories. Its worst path by ideal clocks and fan-out
wires runs from ``u_ctrl.cfg_coef`` into the tone filter's products.

The period, step by step
========================

Worst setup at SS in ``func`` by class of endpoint, and the endpoints
within 90 ps of the period (``speed/timing_classes.tcl``; derotators are
``u_slice*.u_lane*``, filter ``u_tone_filter.u_product``, interpolator
``u_interp.u_stage2``, PLL ``u_pll``):

.. list-table::
   :header-rows: 1

   * - Class
     - Detailed placement, ideal clocks
     - After the tree's repair
   * - derotators
     - -97.9 ps, 366 endpoints
     - +28.4 ps, 282 endpoints
   * - filter products
     - -34.5 ps, 219
     - +25.4 ps, 201
   * - interpolator, second stage
     - -59.5 ps, 104
     - +29.4 ps, 100
   * - PLL
     - -58.8 ps, 149
     - +25.1 ps, 66
   * - other
     - -89.1 ps, 227
     - +31.8 ps, 89

After the tree's repair the estimate is +25.1 ps at SS (hold +5.1 ps at FF
before the routing stages' repair), against the +10 ps goal: steps 1 and 2
of the specification reach the period, and no RTL change is made. The
repairs took the SLVT share from 13.2% after detailed placement to 20.3%
(38,815 cells). The ideal-clock figure after detailed placement, -97.9 ps,
is 123 ps below the estimate after the tree, as the specification expects.

Routing and sign-off
====================

Global routing ended with no overflow (133 tracks short in the first
routes); usage M2 to M7 12.3, 18.8, 21.8, 10.8, 17.9 and 11.9%. The
detailed router left 0 violations. The ECO stage read +25.3 ps setup at
SS and +10.3 ps hold at FF.

The whole sign-off (``build/signoff/pnc_14_a``) passed 27 checks and
failed four:

.. code-block:: text

   ERROR rebuilt      0 of 1 items passed, 0 s
   FAIL  structure    6 of 7 items passed, 89 s
           fail listed: 1 [[allow]] names that match no finding: constant_output spare_*
   FAIL  goals        9 of 10 items passed, 0 s
           fail ir_drop_pct: 1.093 (at most 1.05)
   ERROR record       0 of 1 items passed, 0 s
   SIGNOFF FAIL pnc_14 (not signed off): 27 passed; failed: structure, rebuilt, goals, record

The views had not been committed (rebuilt), the run was not recorded
(record), and the configuration listed the spare cells before there were
any (structure). The one design miss is the static drop, 1.093%, on VSS at
the delay memories (7.65 mV at x 14.45 um); VDD peaks at 6.63 mV at the
strip's memory clock buffers.

Figures: setup +32.9 ps at SS in ``func`` (shift +5,117 ps), hold +10.0 ps
at FF; logic power 26.48 mW (goal at most 28.3), clock network 5.61 mW (at
most 6.0); cell area 5,924 um2 (at most 6,700); 39,618 placed cells; sign-off
skew 18.1 ps. The own checks (a make of ``checks`` on these folders) passed
but for the clock tree: 17.5 ps of skew over the 5,423 flops on the
extracted layout, against the bound of 15 ps, with a mean insertion of
229.3 ps. The final netlist was proved equal to release 1.1's RTL in full:
1,267 of 1,267 compare points in 276 s at 4 threads.

The drop
========

The sign-off's own drop script, run again on its layout with extra straps
added in the same session, gave the peak VSS drop for each change:

.. list-table::
   :header-rows: 1

   * - Straps added over the delay memories
     - VSS peak
   * - none
     - 7.65 mV
   * - M6 pairs every 2.7 um
     - 6.66 mV
   * - M6 pairs every 1.35 um
     - 5.98 mV (VDD 5.16 mV)
   * - M7 pairs every 2.7 um
     - 7.45 mV
   * - M6 every 2.7 um and M7 every 2.7 um
     - 6.24 mV

The M6 straps, which add vias from the memories' M5 straps, carry the
gain; more M7 does little. M6 pairs every 1.35 um were taken into the
memories' grid for r27.
