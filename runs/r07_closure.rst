=====================================================
r07: scan chains by clock gate, whole sign-off passes
=====================================================

The outline was fixed at RTL freeze, and the locked limits now hold the die
area to at most 13,570 um2. Reading the r06 layout with the new hold-cell
report (``make reports``) showed that the repair had added 2,882 hold cells,
7% of the placed cells:

.. list-table::
   :header-rows: 1

   * - Class (cells serving it)
     - r06
     - r07
     - Needed at FF, r06 / r07
   * - scan inputs
     - 1,808
     - 209
     - 142 / 25
   * - port inputs
     - 786
     - 991
     - 784 / 990
   * - functional paths
     - 267
     - 221
     - 0 / 0
   * - memory inputs
     - 11
     - 211
     - 0 / 0
   * - in all
     - 2,882
     - 1,634
     -

The needed column counts the cells without which some endpoint fails hold
at FF; the same endpoints need them in both modes. The rest keep the
repair's 5 ps margin or were added at global route against parasitics that
the extraction later found kinder.

Cause and fix
=============

Every scan hold cell sat on a chain link whose two flops hang on different
clock gates. The stitch ordered each stripe's flops by location only, so
2,383 of 5,936 links crossed between gates, with 11 ps of skew at FF on
average and 22.6 ps at most. Links within one leaf buffer had 0.2 ps and
needed nothing. The stitch now keeps each gate's flops in one run on one
half of the stripe, and gate changes fall to 214. The chains' wire grew by
about a fifth, with no setup cost.

The port inputs are set by the budgets, not by the layout. The minimum
input delay of 0 counts from the early arrival at the reference register,
while a port register takes its late arrival, so every ``sym_in`` bit is 26
to 33 ps short before repair. A delay cell as the input port buffer was
tried on two trial layouts (HB2xp67 and HB3xp67): the repair still added
749 and 722 cells to the ports, against 786, and the total came out above
the layout without it (1,739 hold cells with HB2xp67), so it was dropped.
Clocking the port registers earlier would move the shortfall to their
fan-out (the delay memories' write data and the partial sums). The memory
inputs' padding grew because the memories' clock lead fell to 29 ps at FF.

The reset exceptions of the functional mode now end at the synchronizer
stages. On the r06 layout the reset pins had no hold-checked path with
either form, and three and two removal checks, all at those stages, with
no exception at all, so nothing was lost.

Whole sign-off
==============

Layout rebuilt by ``make`` from commit 763241f (8 threads), then
``signoff run signoff/pnc.toml --record``:

.. code-block:: text

   PASS  rebuilt      7 of 7 items passed, 3 s
   PASS  slack        45 of 45 items passed, 222 s
   PASS  ir           2 of 2 items passed, 430 s
   PASS  goals        2 of 2 items passed, 0 s
   figures: power_mw=71.864 setup_slack_ns=0.035988 hold_slack_ns=0.007501
            synth_cells=35739 placed_cells=39620 die_area_um2=13566
   SIGNOFF PASS pnc: 29 passed; not applicable: frozen, antenna, levels,
   faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r06
     - r07
   * - placed cells
     - 40,891
     - 39,620
   * - hold cells
     - 2,882
     - 1,634
   * - setup slack at SS
     - +33.7 ps
     - +36.0 ps
   * - hold at SS / FF
     - +21.7 / +6.2 ps
     - +24.1 / +7.5 ps
   * - static IR drop on VDD
     - 1.04%
     - 1.05% (7.4 mV)
   * - power at TT (estimate)
     - 71.7 mW
     - 71.9 mW
   * - ``clk`` mean arrival at SS / FF
     - 204.5 / 119.5 ps
     - 205.1 / 119.2 ps

Global routing left one gcell edge one track short, and the router finished
with no violation. The own checks (``make checks``, 11) pass on the same
layout: utilization 55.9% at the start and 58.9% routed, SLVT 13.9%, loop
delay 6, ``clk`` 221.1 ps mean with 13.5 ps skew, scan shift through all
eight chains, the ring of eight, and the views. CI passed on a fresh clone
of 763241f (7 passed). Figures that touch the memories rest on their
typical-only views and are estimates.

Worst paths
===========

The setup paths that limit the clock are the derotators' multiplies in the
slices and the tone filter's coefficient products: a scan flop's clock to
output (66 to 81 ps) and then chains of full adders. Were the clock to rise,
the next steps would be faster flops on the sine, cosine and coefficient
registers (larger scan flops, or SLVT, of which 14% of the 28% allowed is
used), then a register inside the multipliers' adder trees, which adds a
cycle to the symbol path but not to the PLL loop. Hold at FF is limited by
the ring inputs and the scan links of the ring node, where the input budget
of 0 and the ring tree's spread leave 7.5 ps after the repair's margin. A
larger repair margin would buy more at the cost of cells.

.. include:: r07_timing.rst
