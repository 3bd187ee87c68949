=====================================================================
r29: the clk leaves balanced on the global routes
=====================================================================

r28 met every goal of ``pnc_14`` but missed the own skew bound (17.1 ps
against 15 ps). ``speed/leaf_balance.tcl``, a stage between global and
detailed routing, balances the leaves on the global routes; the stages
after it ran again from r28's global routing at 8 threads (commit
7433a18).

The estimate on the global routes first read the clock 6 to 10 ps late
against the extraction, and 13 to 15 ps late behind weak gates with long
leaf wires (trials on r27's netlist, 4 threads): balanced on it, the
leaves spread again once routed, from 11.7 ps on the estimate to 17.6 ps
extracted. Estimated with the kit's extraction rules (the router's hook in
``tools/extraction_hooks.tcl``), the estimate came within -3.8 to +2.1 ps
of the extraction. The trials also showed that the earliest group,
``u_pll.u_detect2_sum.g_group[0]``, lies on the worst setup and near-worst
hold paths: with no setup allowed to go, the guard put it back and the
extracted skew stayed at 21.5 ps, while 15 ps cost 0.6 ps of setup and
11.7 ps cost 4.1 ps. The stage therefore works to a setup floor of 14 ps on
its estimate, which reads about 7 ps below the extraction.

.. code-block:: text

   Before: setup at SS 18.2 ps, hold at FF 7.4 ps
   Before, on the global routes: registers 222.2 / 230.5 / 241.9 ps, skew 19.7 ps
   Round 1: 288 cells resized: registers 229.3 / 236.3 / 244.4 ps, skew 15.1 ps
   Round 2: 158 cells resized: registers 232.0 / 236.7 / 242.4 ps, skew 10.4 ps
   Round 3 given way to the best one: registers 232.0 / 236.7 / 242.4 ps, skew 10.4 ps
   Round 4 given way to the best one: registers 232.0 / 236.7 / 242.4 ps, skew 10.4 ps
   Balance: 245 leaf buffers and 100 gates and stand-ins resized, 31 delay cells added, 4 taken out
   Slews: at most 93.5 ps at the leaves' inputs, 50.2 ps at the registers
   2 cells and delay cells back as they were, for setup: registers 229.5 / 236.7 / 242.4 ps, skew 12.9 ps
   After the balance: setup at SS 18.3 ps, hold at FF 7.4 ps

On the extracted layout the ECO stage read setup +22.2 ps at SS and hold
+7.0 ps at FF, and the own check read 10.8 ps of skew over 5,452 flops
(insertion 229.2 / 235.3 / 240.0 ps; r28: 17.1 ps). The final netlist was
proved equal to release 1.1's RTL in full, 1,267 of 1,267 compare points in
320 s at 4 threads.

``make speed-checks`` passed every own check but one, the unit regions:

.. code-block:: text

   history      north       990    877   88.6%        618.3     1091.7    56.6%
   fault: unit history: 88.6% of its cells in region north

The history recorder's cells that lie outside gather at the foot of the
north column, at y 90 to 95 um and x 45 to 60 um, by the history memory's
corner; r28 has the same placement up to global routing. The column's
foot is moved down to y 90.00 for r30. The whole sign-off of r29 was
started and stopped, since its layout would not be the release's.
