=====================================================================
r36: release 1.5's change on release 1.4's routed layout
=====================================================================

Release 1.5 adds the loss-of-lock flag (bit 4 of the status word) and the
ID 0x504E4303 as a metal-only change of release 1.4. ``make metal-final
metal-report metal-picture THREADS=8`` ran the change on 1.4's final
database, rebuilt from committed files with the sums of 1.4's release notes
(``build/speed/flow/final.def`` d19d5587fa70...). The four steps took 22 s
together: connecting the spares 3 s, routing in the scratch copy 12 s,
splicing 4 s and reading the final database 3 s.

The change was built twice with different taps on the core reset. The
first drew the flag's reset gates from the reset tree's two nets of the
active-high polarity (``net590``, ``net3690``), which single-size cells
drive; in the hand-off views that slowed ``rst_n``'s setup arcs in shift
mode by 28 ps against 1.4's. The second, which stands, takes the reset
from the tree's INVx11 (``net982``, active low) through an inverter of the
flag's own, and moves bit 4's OR to the next group's AO22; ``rst_n``'s arcs
then move by 8.5 ps at most, through the new path into the flag's flop.
The first build's final DEF (f7826f6e9cfa...) came out the same three
times, and the second's (2c7bdcd2162c...) twice.

Netlist change
==============

1.4's netlist already holds most of the set term, so the change taps it
rather than building it again:

.. list-table::
   :header-rows: 1

   * - Net of 1.4
     - Function
     - Found as
   * - ``_39253_``
     - LOCK.length == 0
     - the recorder's AND5 of the length flops' inverted outputs, an input
       of its loss OR5
   * - ``_39251_``
     - not ``locked``
     - the inverter of the lock detector's compare of lock_cnt with the
       length, an input of the recorder's loss NOR
   * - ``_07873_``
     - ``in_lock``
     - the threshold compare's NOR2, shared by the lock counter's
       increment and the recorder's loss gate
   * - ``_07876_``
     - not ``acc_run``
     - the step counter's decode, an input of the loss OR5
   * - ``net207``
     - not ``adv_q``
     - the buffer of ``adv_q``'s inverted output, an input of the loss OR5
   * - ``net982``
     - not core reset
     - the INVx11 of the core reset tree
   * - ``_21102_``, ``_06800_``, ``_05737_``, ``_05738_``
     - ``fetch_start``, ``fetch_kind[0]``, not ``fetch_kind[1]``, not
       ``fetch_kind[2]``
     - the fetch register's outputs and their inverters
   * - ``_18367_``, ``_08097_``
     - ``address[3:0]`` == 0, ``address[7:4]`` == 0
     - the ring node's address decodes
   * - ``net1003``
     - read hit
     - the gate of the read data into ``ring_out_data``

Every flop of the kit has an inverted output only, so each register's output
net is its complement. The change uses 18 spare cells; which net each pin
takes is in ``eco/metal/change.tcl``.

.. list-table::
   :header-rows: 1

   * - Spare
     - Region, place (um)
     - Function
   * - ``spare_tone_11_nor0``
     - tone, 56.86, 80.19
     - ``locked`` and length not 0
   * - ``spare_north_1_nor1``
     - north, 55.78, 99.09
     - ``adv_q`` and ``acc_run``
   * - ``spare_north_1_ao0``
     - north, 56.43, 98.28
     - step window: the above and not core reset
   * - ``spare_north_1_nand0``
     - north, 56.75, 98.55
     - no loss possible: not (both windows)
   * - ``spare_north_1_nor0``
     - north, 55.24, 99.36
     - loss: not ``in_lock`` and the above
   * - ``spare_north_1_inv1``
     - north, 57.02, 99.09
     - core reset, for the flag alone
   * - ``spare_north_1_nor2``
     - north, 56.11, 99.09
     - keep: not ``lost_clear`` and out of reset
   * - ``spare_north_1_mux0``
     - north, 55.78, 98.82
     - next flag: loss, or flag and keep
   * - ``spare_north_1_flop0``
     - north, 54.43, 98.82
     - the flag (ungated ``clk`` leaf, in its chain as before)
   * - ``spare_north_1_inv0``
     - north, 56.86, 99.09
     - the flag from the flop's inverted output
   * - ``spare_north_2_nand0``
     - north, 57.19, 116.91
     - not (``fetch_start`` and ``fetch_kind[0]``)
   * - ``spare_north_2_nand1``
     - north, 54.38, 117.18
     - ``fetch_kind[2:1]`` not 0
   * - ``spare_north_2_nor0``
     - north, 55.46, 117.72
     - ``lost_clear``: a kind-1 word copied
   * - ``spare_north_2_mux0``
     - north, 55.73, 116.91
     - D of ``fetch_word[4]``: old D, or ``lost_clear`` and flag
   * - ``spare_north_0_nand0``
     - north, 73.33, 130.95
     - address not 0
   * - ``spare_north_0_inv0``
     - north, 73.28, 131.49
     - not read hit
   * - ``spare_north_0_nor0``
     - north, 71.66, 131.22
     - ID read
   * - ``spare_north_0_mux0``
     - north, 72.36, 130.95
     - D of ``ring_out_data[0]``: old D, or ID read

Spare cells left, of 12 logic cells and a flop in each group (the 58 tie
cells all stay in use):

.. list-table::
   :header-rows: 1

   * - Region
     - Groups
     - Used
     - Left
   * - strip
     - 2
     - 0
     - 24
   * - tone
     - 12
     - 1
     - 143
   * - each slice
     - 3
     - 0
     - 36
   * - north
     - 3
     - 17
     - 19
   * - all
     - 29
     - 18
     - 330

The north region's groups are half spent: ``spare_north_1`` has two NAND2
and its buffer left, ``spare_north_0`` and ``spare_north_2`` eight cells
each.

Routing
=======

The first attempt left each tapped net in the scratch copy with the pin of
the net nearest to the new pins as an anchor, and the router was to join
them. It stopped at once with DRT-0073 (no access point for
``_68319_/B2``): the anchor's own wiring, held as fixed special wiring,
and its neighbours shut the pin in. The second attempt, which stands,
places a pin of the scratch copy on the tapped net's own M2 to M4 wire
nearest to the new pins and routes the branch to it. The scratch copy
held 44,507 nets with 715,655 shapes. 27 nets were routed whole (18 new
nets, the 7 tie nets that lost pins, and the old D nets of ``fetch_word[4]``
and ``ring_out_data[0]``, none of which had wiring above M4) and 15
tapped nets got a branch.

The scratch router ends with 38,969 violations, all of them among the held
special wires as the copy represents them (minimum area of split shapes,
corner spacing, the tapped nets' wires on their disconnected pins); the
copy is thrown away. The spliced layout is judged by itself:
``signoff run signoff/pnc_15.toml --only frozen,routing`` on the second
build::

   PASS  frozen       16 of 16 items passed, 128 s
           pass base_layers: 0 changes
           pass clock_tree: 0 changes
           pass ports: 0 changes
           pass pins: 0 changes
   PASS  routing      6 of 6 items passed, 297 s
           pass opens: 0 of 44548 signal nets open
           pass rules: 0 violations
           pass shorts: 0 shorts
   figures: cells_added=0 cells_removed=0 cells_resized=0 cells_moved=0 nets_rerouted=40

The first build had passed the same two checks (42 nets rerouted). The
frozen check's items for V4 and each layer above read 0 changes.

.. list-table::
   :header-rows: 1

   * - Layer
     - Release 1.4 (r33's build)
     - Release 1.5
     - Change
   * - M2 wire
     - 39,263.8 um
     - 39,254.5 um
     - -9.3 um
   * - M3 wire
     - 61,986.2 um
     - 62,158.5 um
     - +172.3 um
   * - M4 wire
     - 45,612.1 um
     - 45,710.9 um
     - +98.9 um
   * - M5, M6, M7 wire
     - 27,864.1, 24,491.9, 11,121.5 um
     - the same
     - 0
   * - V1, V2, V3
     - 134,202, 173,898, 49,507
     - 134,219, 173,965, 49,683
     - +17, +67, +176
   * - V4, V5, V6
     - 17,334, 7,302, 2,722
     - the same
     - 0

The picture (``doc/layout_metal.png``, and ``doc/layout_metal_zoom.png``
around the change) shows the spares used in red, those left in blue and the
new wiring by layer.

Timing
======

``eco/metal/report.tcl`` times the final layout on its own extraction at SS
and FF. The worst slacks are those of 1.4's layout timed the same way
(setup +19.8 ps at SS in func, on the tone filter's products; hold +9.1 ps at
FF); sign-off's figures are in r37. Through the spare cells:

.. list-table::
   :header-rows: 1

   * - Part
     - Setup at SS, worst
     - Hold at FF, worst
   * - set term to the flag (``spare_north_1_nor0``, ``mux0``)
     - +169.0 ps
     - +51.6 ps
   * - step window and reset (``spare_tone_11``, ``north_1``'s ``nor1``,
       ``ao0``, ``nand0``, ``inv1``, ``nor2``)
     - +221.4 ps
     - +68.4 ps
   * - flag to ``fetch_word[4]`` (``spare_north_1_inv0``,
       ``spare_north_2_mux0``)
     - +165.3 ps
     - +51.6 ps
   * - the flag flop's output, to the inverter and its chain
     - +577.8 ps
     - +16.8 ps
   * - ``lost_clear`` (``spare_north_2``)
     - +405.2 ps
     - +68.4 ps
   * - ID bit (``spare_north_0``, ``ring_clk``)
     - +2,347.7 ps
     - +32.8 ps

The flag sets at the loss step's own edge: from ``in_lock`` it is two gates
to the flop, with 169 ps to spare.

Equivalence
===========

The own proof of the final netlist against 1.5's RTL (``make
metal-equiv``) took four attempts, on the first build:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Guidance
     - Result
   * - 1
     - 1.5's synthesis stages
     - undecided after 799 s: the RTL's flag taken for a constant, the
       spare flop without a partner, no relation between the registers
       found
   * - 2
     - 1.4's and 1.5's synthesis stages
     - undecided, the same diagnosis
   * - 3
     - both, and the spare flop named ``u_history.lost`` in the proof's
       copy of the netlist (``eco/metal/rename.py``)
     - EQUIVALENT, 1,267 of 1,267 compare points, 265 s on 6 threads
   * - 4
     - 1.5's stages alone, and the same copy
     - EQUIVALENT, 1,267 of 1,267 compare points, 327 s on 4 threads;
       this is ``make metal-equiv``, which on the second build proved
       1,267 of 1,267 in 297 s on 4 threads

A loss of lock takes some thousand steps to reach, so the search's short
runs never see the flag set and pair nothing with the spare flop. The
rename changes one instance name in a copy, and the script fails unless
each name stands exactly once (seen on a name that does not exist). 1.4's
own proof, run the same way on 1.4's netlist and 1.1's RTL, passed in 325
s. Sign-off's equivalence check, against the synthesis of 1.5's RTL, passed
in 76 s without the rename.

Not done
========

- The router's scratch DRC report is not read net by net: the layout's
  own check on the spliced DEF stands in.
- Hold from the flag's flop at FF (+16.8 ps) comes from the cells and the
  router's wire alone; no spare buffer was needed, and none was tried.
