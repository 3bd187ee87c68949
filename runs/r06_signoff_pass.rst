=============================
r06: whole sign-off passes
=============================

After the crossings were listed and the power grid reinforced (M8 at half
pitch, M7 straps over the memories), the layout was rebuilt from the
committed files and the whole ``signoff run --record`` ended:

.. code-block:: text

   PASS  ir           2 of 2 items passed, 923 s
   PASS  crossings    8 of 8 items passed, 219 s
   PASS  slack        45 of 45 items passed, 485 s
   figures: power_mw=71.707 setup_slack_ns=0.033717 hold_slack_ns=0.0062
            synth_cells=35739 die_area_um2=13566 core_area_um2=13061
   SIGNOFF PASS pnc: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - r05
     - r06
   * - static IR drop on VDD
     - 3.27%
     - 1.04% (7.2 mV)
   * - crossings
     - 267 unlisted
     - 8 of 8
   * - setup slack at SS
     - +33.7 ps
     - +33.7 ps
   * - worst hold (FF)
     - +7.1 ps
     - +6.2 ps

The own checks (``make checks``) pass on the same layout: utilization 55.9%
at the start and 59.4% routed, SLVT 13.4%, loop delay 6, core aspect 1.401,
``clk`` insertion 221 ps mean with 18.5 ps skew, ``ring_clk`` 109 ps with
4.6 ps skew, four-state and scan shift. The run took 19 minutes. The
figures are written to ``runs/signoff.csv``. Figures that touch the
memories rest on their typical-only views and are estimates.
