====================================
r14: release 1.2's designed clk tree
====================================

The ``clk`` tree of release 1.1 came from the tree builder: six stages, a
BUFx16f behind each of the 101 clock gates and 537 leaf buffers of about
ten registers, 6.26 mW at TT. Release 1.2's tree is built by
``relayout/clock_tree.tcl`` on the placement of r13's variant d. Each try
below ran the tree stage (about 40 s at 8 threads) and was judged on the
registers' late arrival at SS on the placement's estimate, the flow's own
measure before routing; the ones that went further were routed and read by
sign-off's power check.

.. list-table::
   :header-rows: 1

   * - Try
     - Registers at SS (ps), min to max
     - What it showed
   * - 1: root at the pin, a centre buffer, one branch buffer a region;
       the tree builder on the branch nets and the gated nets
     - 141 to 281
     - the builder balances each net that it is given on its own; the
       strip's ungated registers came first and the gated ones of the tone
       path last. ``repair_clock_tree`` left the 119 ps of skew as it was
   * - 2: stand-ins for the 423 ungated registers, branch buffers for at
       most 12 gates, the builder's root buffer behind each gate removed
       (95), delay cells from a table measured on one gate
     - 235 to 259
     - a delay cell's delay varies with the slew at each gate by up to
       18 ps, so cells chosen from one table overshoot
   * - 3: every gate and stand-in tried at all sizes (ICGx1 to x5, leaves
       a size up or down) at once, delay cells in rounds, each measured
     - 228 to 242
     - routed: clock network 5.17 mW, logic 23.38 mW (power check,
       build/r12/so_snap2)
   * - 4: two half buffers in place of four quarter buffers, whose trunk
       wire to the south quarters took 28 ps
     - 226 to 243
     - routed: clock 4.94 mW, logic 23.20 mW (build/r12/so_snap3); the
       Liberty views gave a ``clk`` pin capacitance of 2.76 fF against
       1.1's 9.55 and a maximum insertion 17 ps over 1.1's
   * - 5: the root moved down the trunk until the pin's load is 1.1's;
       the ring clock's root likewise, with 1.1's BUFx16f; the memories
       on a memory trunk buffer beside the root, one BUFx24 at each
       memory; the aim the earliest time that every group reaches within
       4 ps
     - 227 to 239
     - routed: clock 4.89 mW, logic 23.16 mW (build/r12/so_snap4); pin
       capacitance and insertion within bounds (r15)

Memories on the branch nets of try 4 came at 190 to 200 ps, a lead of
about 30 ps; a memory trunk buffer that stood at the memories loaded the
trunk with their long wires and moved every register 20 ps later. Beside
the root it takes the trunk with one short wire, and the memories come at
144 to 166 ps (1.1: 154 to 174).

The tree against its derivation
===============================

The specification derives five cells from the root to a register at about
35 ps each and 35 ps of wire. The built tree on the routed layout of r15
(``make r12-reports``, extracted, SS late means):

.. list-table::
   :header-rows: 1

   * - Stage
     - Cells
     - Wire before (ps)
     - Cell (ps)
   * - 1
     - root BUFx16f, 53.6 um below the pin
     - 17.8
     - 32.0
   * - 2
     - 2 half buffers BUFx16f, and the memory trunk buffer
     - 3.3
     - 34.0
   * - 3
     - 21 branch buffers BUFx16f, 5 memory buffers BUFx24
     - 12.4
     - 38.1
   * - 4
     - 100 clock gates (39 ICGx2, 26 ICGx3, 12 ICGx4, 7 ICGx1, 7 ICGx5),
       stand-ins, 17 delay cells
     - 1.9
     - 34.5
   * - 5
     - 457 leaf buffers (224 BUFx4, 129 BUFx6f, 54 BUFx8 and larger)
     - 1.8
     - 37.2

The cells take 176 ps and the wires 37 ps, 213 ps in all, where the
derivation gave 210 ps from the root and about 228 ps with the pin's wire;
the registers' mean is 215.5 ps. The derivation's 35 ps a cell holds
within 3 ps. A sixth stage appears only behind the 17 delay cells. The
routed ``clk`` wire is 10,840 um against 1.1's 10,946 um: the trunk is
short, and the tree's saving is in its cells, 457 leaves and no buffer
behind a gate in place of 537 and 88.

Not tried: a separate leaf clustering of our own in place of the tree
builder's, and useful skew.
