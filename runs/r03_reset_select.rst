==========================================
r03: reset synchronizer select as cells
==========================================

In r01 and r02 synthesis reported the clock missed by 8.4% on a path from
``ring_rst_n`` to a synchronizer's clear, and relaxed the whole clock for it:

.. code-block:: text

   [FLOW-046] the latest path runs from ring_rst_n to
   u_ctrl.u_sync_link_reset.stage[0]$_DFF_PN0_/RESETN

The select ``test_mode ? !rst_n : !stage`` had been merged into shared
gates, so case analysis on ``test_mode`` could not cut the pins' direct
path, and functional mode timed ``rst_n`` into every core flop, about
200 ps short. The fix builds the select from an inverter and an AOI22
instantiated in ``pnc_reset_sync`` and keeps them through synthesis.

.. list-table::
   :header-rows: 1

   * - Synthesis
     - Cells
     - Worst slack estimate
     - Latest path
   * - before (34,239 cells)
     - 34,239
     - -132.7 ps
     - ``ring_rst_n`` to a synchronizer clear
   * - after
     - 35,202
     - -81.8 ps
     - a PLL product (PD0 to PD1)

Synthesis now spends its effort on the datapath, which placement then
meets (r02 measured +3.1 ps with ideal clocks before this change).
