===========================
r05: first whole sign-off
===========================

The whole ``signoff run`` on the layout of r04 (commit 5290fd8) took 34
minutes and ended ``SIGNOFF FAIL``: 26 checks passed, and crossings, ir and
record failed.

.. code-block:: text

   FAIL  crossings    1 of 2 items passed, 461 s
           fail unlisted/func: 267 crossings with no [[crossing]] entry
   FAIL  ir           1 of 2 items passed, 1775 s
           fail drop/VDD: 3.2697 % (at most 3), 22.9 mV at
           u_slice[0].u_delay.u_sram.u_macro (14.452, 18.048)
   ERROR record       0 of 1 items passed, 0 s
           error run: runs/signoff.csv has no row for pnc
   figures: power_mw=71.68 setup_slack_ns=0.033696 hold_slack_ns=0.007133
            synth_cells=35739 core_area_um2=13061 cell_area_um2=5935.3

Passed among others: bench, coverage, mutants (28 of 30, 20 of 20),
gatesim (22 of 22), equiv, rtl, structure, lvs, drc, routing, placement,
grid, power, slack (45 of 45), clocks, electrical, sdc, constrained and
exceptions.

Crossings had no entries yet. The ``[[crossing]]`` list now names the
channel toggles as synchronized, the transfer register and the fetched
word as data qualified by them, and the resets; ``--only crossings`` then
passed 8 of 8 on the same layout.

The IR drop on VDD peaks at the south-west delay macro, which draws its
4 mW through M5 straps from the grid above. The record needs a run with
``--record``, which comes with the next whole run.
