====================================================
r22: six tries at release 1.3's clk skew, none taken
====================================================

Release 1.3's own measure of ``clk`` skew is 15.5 ps on r21's routed
layout, against at most 15 ps. The registers span 198.6 to 214.1 ps at SS,
with a mean of 205.5 ps. The earliest are slice 2's input port registers
(one gate, ``u_input.g_slice[2].u_port``, behind BUFx4 leaves, the
smallest), and the latest the PLL's lock and step counters behind the
gate ``u_pll.u_gate_state`` (213.6 to 214.1 ps) and slice 1's partial
sums (211.6 to 212.8 ps). The tree is balanced on the placement's
estimate, where every group came within 5.1 ps of its aim, and routing
spreads it a little more.

Each try resized, on a copy of r21's routed database, the cells that
serve the groups beyond a window about the mean, legalized them, routed
the nets they touch again and extracted the layout
(``runs/r22_skew_trim.tcl``, 4 threads, about 90 s each):

.. list-table::
   :header-rows: 1

   * - Try
     - Change
     - Registers at SS, min / mean / max
     - Skew
   * - r21
     - none
     - 198.6 / 205.5 / 214.1 ps
     - 15.5 ps
   * - 1 (``TRIM_TARGET=leaf TRIM_WINDOW=5``)
     - four leaf buffers one size along the leaf list: three up, one down
     - 198.6 / 205.6 / 218.7 ps
     - 20.1 ps
   * - 2 (``TRIM_WINDOW=6``)
     - four clock gates one size: the two latest up, the two earliest down
     - 199.7 / 206.0 / 222.5 ps
     - 22.8 ps
   * - 3 (``TRIM_WINDOW=6 TRIM_UP_ONLY=1``)
     - the two latest gates one size up
     - 198.6 / 205.6 / 216.0 ps
     - 17.4 ps
   * - 4 (``TRIM_TARGET=leaf TRIM_WINDOW=6``, leaf list BUFx2 to BUFx16f
       with every size)
     - seven leaf buffers one size: two up, five down (BUFx4 to BUFx3)
     - 193.2 / 205.5 / 218.7 ps
     - 25.4 ps
   * - 5 (as 4, with ``TRIM_REVERSE=1``)
     - the same seven the other way: the late ones smaller, the early ones
       larger
     - 194.5 / 205.6 / 221.0 ps
     - 26.5 ps

All five made the skew worse, with setup unchanged (+27.4 ps on the
flow's extraction) and hold +5.9 to +8.2 ps. Tries 4 and 5 moved the same
groups in the same direction whichever way the sizes went: BUFx3 in place
of BUFx4 brought slice 2's port registers 5 ps earlier, and BUFx5 did
too. The sizes are not what moves the arrivals. Each
resized cell is legalized again, the nets it touches are routed anew (13
and 38 nets in tries 4 and 5), and the new wires change the delays by more
than the size does. In try 2 the latest registers came out at 222.5 ps,
where each trim aimed at a few ps.

A sixth try went at the balance itself. The tree's balance on the
placement could bring every group within 5.1 ps of its aim, not 4 ps, so
it was given finer steps: the leaf sizes BUFx4, BUFx5, BUFx6f, BUFx8,
BUFx10, BUFx12f and BUFx16f, and leaf offsets from -3 to +2 (two lines
given through ``RELAYOUT_TRIAL``), with the whole layout built again from
the floorplan in a folder of its own at 4 threads.

.. code-block:: text

   Aim 217.3 ps, where every group can come within 3.9 ps
   Balanced at 217.3 ps with 31 delay cells: ... registers 211.7 to 221.9 ps
   (r21: aim 211.3 ps within 5.1 ps, 19 delay cells, registers 205.1 to 218.9 ps)
   final layout, own measure: insertion 202.6 / 211.5 / 218.0 ps, skew 15.4 ps

The spread on the placement's estimate fell from 13.8 to 10.2 ps, and the
routed layout's from 15.5 to 15.4 ps: routing, not the balance, sets the
last 5 ps. Setup was +29.8 ps and hold at FF +10.5 ps on the flow's
extraction, with 12 more delay cells in the tree.

None of the trims was taken into release 1.3, whose figure stays 15.5 ps
(sign-off's own skew figure: 14.2 ps, with its clock checks passing). A
better next step is to balance the leaves on the global routes rather
than on the placement, or on the routed layout with a stage that moves no
cell, or a delay cell of a few ps in front of the one
earliest gate, which the kit's delay cells (25 ps and more at SS) do not
offer.
