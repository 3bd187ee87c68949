=================
Integration notes
=================

The hub carries eight copies of ``pnc``, one per leaf channel, each placed
from the same hand-off views and left unchanged. This note is for the hub's
top-level owner. It gives what the views contain, how a copy is placed,
powered, clocked, reset and scanned, and which figures rest on estimates.
Ports and registers are specified in the interface description, and the
block itself in the design specification. Figures name the run that gave
them (``runs/``).

Views
=====

``make views`` builds every view from the final database into
``build/views/``, each in a layout session of its own. The text views are
also kept in ``handoff/``, and sign-off checks that they equal the ones just
built.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - For
   * - GDS
     - ``build/flow/final.gds`` (``make gds``)
     - the hub's GDS merge; it holds the block's cells and wires, and the
       memories as empty cells (below)
   * - LEF abstract
     - ``handoff/pnc.lef``
     - placement and routing of the hub
   * - Liberty, SS and FF
     - ``handoff/pnc_func_ss.lib``, ``pnc_func_ff.lib``,
       ``pnc_shift_ss.lib``, ``pnc_shift_ff.lib``
     - the hub's timing with the block as one cell, in functional and in
       scan shift mode
   * - Netlist
     - ``build/views/pnc.v``
     - flat timing, simulation and equivalence at the hub
   * - SPEF
     - ``build/views/pnc_ss.spef``, ``pnc_ff.spef``
     - flat timing with ``read_spef -path`` for each copy
   * - Constraints
     - ``handoff/pnc_func.sdc``, ``handoff/pnc_shift.sdc``
     - the block's own constraints, self-contained, for flat timing of a
       copy
   * - Reference model
     - ``model/pnc_model.py``
     - bit-exact outputs and history words for the hub's own tests

The kit's memories are abstract: ``fakeregfile_128x64`` and
``fakeram_256x64`` have a LEF and a typical Liberty view, and the kit gives
no layout for them. In the block's GDS each memory is an empty cell of that
name, placed where the memory stands, for the hub to fill with the real
memory's layout. The memory models used in
simulation are in ``tb/models``. ASAP7 has one set of extraction rules, so
the SS and FF SPEF files are the same extraction, as at sign-off.

Placement
=========

The block is 98.712 x 137.430 um (509 rows of 0.27 um). Symbols enter on the
west edge and leave on the east edge, lane 0 at the south. The clock, the
advance enable and the ring pins are on the north edge, the scan and test
pins on the south edge. Side pins are on M4, north and south pins on M5.

The LEF allows two orientations, R0 and MX (mirrored about the x axis).
A mirror about the y axis would swap the symbol edges and move the M9
supply pins off the hub's pitch, so MY and R180 must not be used. MX
reverses the lane order along the side edges, which the hub's wiring to the
equalizer and the demapper must follow.

The copies are meant to stand in one column, with each channel's equalizer
west of its copy and its demapper east of it. From the south they alternate
R0, MX, R0, MX, so that two copies face each other across one channel with
their north edges (clock, advance enable, ring) and across the next with
their south edges (scan). Every copy has the same x origin, on the hub's
21.6 um M9 grid, and the hub places no cells within 2.16 um of a copy's
outline.

The y origins must keep the side pins on the hub's M4 tracks, since the
router cannot reach a pin between tracks. The block is not a whole number
of M4 pitches (0.048 um) tall, so a row alone is not enough. With the hub's
M4 tracks at 0.012 + 0.048 k um from its row origin, an R0 copy stands on a
multiple of 2.16 um (8 rows) and an MX copy 1.89 um past one. The channels
then come out as 11.34 um (42 rows) between facing north edges and 11.88 um
(44 rows) between facing south edges, and the column of eight is
1,180.44 um tall.

The block's LEF obstructs M1 to M8 over the whole outline except the pin
holes, so no hub wire crosses a copy below M9. Near its edge the block has
only minimum-width wires, so the M4 and M5 obstructions carry
``DESIGNRULEWIDTH`` at the minimum width; without it the router treats them
as wide metal and cannot keep their spacing to a wire into a pin.

``tests/eight_copies`` places eight copies this way from the LEF, checks the
placement, the halos, the pins' tracks and the power pins' alignment, and
routes 476 hub nets to the pins (the ring chain, ``clk``, ``adv_en``,
``scan_en`` and the end bits of each symbol bus) with no violation
(``make check-eight-copies``). In that arrangement a ring link between two
facing copies is about 31 um long, and one from a facing pair to the next
runs past two copies, about 354 um.

Power
=====

The block has one supply, VDD at 0.7 V nominal (0.63 V at SS) and VSS. Its
power pins are the M9 straps, 1.6 um wide, running the full height: VSS at
x = 5.08 + 21.6 k um and VDD at x = 15.88 + 21.6 k um (centres), four VDD and
five VSS straps. The hub's M9 straps continue over each copy at the same x,
and the hub's bumps feed those straps. M8 inside the block carries the
block's own straps, so the hub keeps its M8 outside the outline.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
     - Run
   * - Static IR drop inside the block, sources at its M9 pins
     - 1.05% of VDD (7.4 mV)
     - r07
   * - Power at TT on the sustained workload (estimate)
     - 71.9 mW, of which the memories 47.2 mW
     - r07

The specification's limit of 3% per rail covers the block and the hub
together, since their drops add. The block uses 1.05%, so the hub's grid
must keep its own drop from the bumps to the block's M9 pins within about
1.9%. Both figures are estimates. The memories' power comes from their
typical view, and the IR drop takes the specification's currents for them
(4 mW for each delay memory, 3 mW for the history memory).

Clocks
======

``clk`` (1.125 GHz) and ``ring_clk`` (200 MHz) are asynchronous to each
other. Each enters at the north edge and is buffered inside the block. The
Liberty models give the insertion from the clock pin to the earliest and
latest register:

.. list-table::
   :header-rows: 1

   * - Clock
     - SS min / max (ps)
     - FF min / max (ps)
     - Pin capacitance SS / FF (fF)
   * - ``clk``
     - 117.8 / 195.2
     - 73.4 / 120.4
     - 9.5 / 10.0
   * - ``ring_clk``
     - 82.9 / 92.3
     - 51.6 / 57.2
     - 7.2 / 7.6

The hub balances the eight ``clk`` pins against each other and against the
registers that talk to the block, using the insertion above. The
figures are those of the models written from the layout of run r07, with
no driver at the clock pin and no derate. The block's
port budgets count from the mean clock arrival at its own registers (205 ps
at SS and 119 ps at FF for ``clk`` in sign-off, with the derates), and the hand-off constraints
name a register near that mean as the reference pin. So a symbol that leaves
an equalizer register clocked at the same time as the block's registers has
400 ps to reach ``sym_in`` and 355 ps to be taken from ``sym_out``.

``adv_en`` comes from the chip's enable tree and may arrive up to 490 ps
after that mean clock arrival. It is registered once at the north edge and
reaches every enable in the block in the next cycle.

The models' setup and hold already include the block's 5% on-chip
variation, while their clock-to-output and clock-tree arcs are nominal. The
hub applies its own 5% cell-delay derate to the block cell as to any other,
and no derate to the block's check arcs. The models leave out the block's
exceptions, so the reset pins appear with plain setup and hold arcs to their
synchronizers: the hub treats both resets as asynchronous, as the hand-off
constraints do.

Ring
====

The eight blocks sit on one daisy chain of the configuration ring, with the
ring output of each block wired to the ring input of the next. Each block's
``ring_node_id`` strap must carry a number that no other block on the chain
has. A block answers only the reads and writes whose node field equals its
strap, and every other flit, including requests for numbers that no block
carries, passes unchanged and in order. Each block adds two ``ring_clk``
cycles (10 ns), so a flit leaves a chain of eight 16 cycles after it enters,
whichever block answered it. ``tb/pnc_ring8_tb.sv`` runs such a chain
(``make check-ring8``).

Resets
======

``rst_n`` (core) and ``ring_rst_n`` (ring) are asserted asynchronously and
released through synchronizers in the block, so the hub needs no
synchronizer of its own. After power-up either may be released first: the
core asks for its configuration, and the ring side applies the shadow
registers by itself, so every block starts running on its default
configuration. A ring reset alone leaves the core running on its
configuration. A core reset alone restarts the PLL and the delay line, and
``sym_out`` is zero until the first symbol has passed the delay line again.
The strap ``ring_node_id`` must be stable while either reset is released.

Scan
====

The block has eight scan chains, stitched by placement. Chains 0 to 6 run on
``clk`` and chain 7 on ``ring_clk``. Shift is at 100 MHz on both clocks,
with ``scan_en`` and ``test_mode`` at 1. The chains invert (the kit's scan
flops have an inverted output only), and ``scan_out`` is held at 0 while
``scan_en`` is 0. In test mode the reset pins bypass the synchronizers. The
shift-mode Liberty models give the scan ports' setup, hold and clock to
output, so the hub can time the connections between blocks.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length (flops)
   * - 0 to 6
     - ``clk``
     - 772 each
   * - 7
     - ``ring_clk``
     - 540

Hold margin
===========

The block keeps a hold margin at FF for the hub's flat timing, where the
block's hold paths see the hub's clock arrival and the neighbouring copies'
wiring. Hold inside a flat block has been seen 4 to 6 ps worse than in the
block alone on ASAP7, which the margin must cover. The worst hold slack
at FF is +7.5 ps in both modes (run r07), so the block keeps 7.5 ps for the
hub, against 4 to 6 ps expected. The hub must still run flat timing at FF
with every copy's netlist and SPEF, because the margin is small. The worst
hold paths are the ring inputs (``ring_in_data`` to the ring node's input
register, +7.5 ps), which in the hub start at the previous copy's ring
output, so the hub's wiring between copies adds to their delay and their
margin.

What rests on estimates
=======================

The memories have a typical view only. Their timing at SS and FF takes the
typical arcs with a 10% derate, twice the cells', and the power and IR-drop
figures take the specification's currents for them. Both are estimates, and
must be checked again if the hub gets corner views of the memories.

Release 1.1
===========

Release 1.1 adds the output squelch (LOCK[24], interface description) as an
ECO on release 1.0's routed layout. For the hub, nothing changes at the
pins: ports, pin shapes, pin order, outline, power pins and the placement
of every cell of 1.0 are kept, and the 1.1 LEF is byte for byte the 1.0 LEF.
A hub placed with 1.0 takes 1.1 by swapping the GDS, netlist, SPEF,
Liberty and constraints. The views of 1.1 are built by ``make eco-views``
into ``build/eco/views/``, and its text views are kept in ``handoff/1.1/``;
the views of 1.0 in ``handoff/`` stay as they are.

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.0
     - Release 1.1
   * - ID (0x00)
     - 0x504E4301
     - 0x504E4302
   * - LOCK (0x07) bit 24
     - reads 0, ignores writes
     - ``squelch``, RW, reset 0, applied like every other field
   * - Output with squelch at 0
     - \-
     - the same as 1.0, word for word
   * - GDS
     - ``build/flow/final.gds``
     - ``build/eco/flow/final.gds`` (``make eco-gds``)
   * - Netlist, SPEF
     - ``build/views/``
     - ``build/eco/views/``
   * - LEF, Liberty, constraints
     - ``handoff/``
     - ``handoff/1.1/``

Software tells the releases apart by the ID. A driver written for 1.0 runs
on 1.1 unchanged, since it writes bit 24 of LOCK as 0 (a write of all ones
to LOCK would turn squelch on at the next apply).

The hand-off constraints of 1.1 name other reference registers for the port
budgets than those of 1.0, because the six new flops move the mean clock
arrival that picks them; the budgets themselves are the same.

Scan chains of release 1.1, traced from the ECO's layout (``make
eco-checks``). The inversion is the chain's polarity from ``scan_in`` to
``scan_out`` (1: inverted), which changes with an odd number of added flops.

.. list-table::
   :header-rows: 1

   * - Chain
     - Clock
     - Length in 1.0
     - Length in 1.1
     - Inversion in 1.1
   * - 0, 1, 5
     - ``clk``
     - 772
     - 772
     - 0
   * - 2, 3, 4, 6
     - ``clk``
     - 772
     - 773
     - 1
   * - 7
     - ``ring_clk``
     - 540
     - 542
     - 0

Release 1.2
===========

Release 1.2 is a new layout of release 1.1's RTL, made to draw less
power. Its function, registers, ID (0x504E4302) and software interface are
1.1's. A hub placed with 1.1 takes 1.2 by swapping the GDS, netlist, SPEF,
Liberty and constraints, but it must then time ``sym_in`` and ``sym_out``
again with 1.2's views, because their interface arcs are not 1.1's (see
the end of this section). The views of 1.2 are built by ``make
r12-views`` into ``build/r12/views/``, and its text views are kept in
``handoff/1.2/``.

What does not change:

- Ports, pin shapes, pin order, outline and power pins. The 1.2 LEF is
  byte for byte 1.1's, and sign-off's frozen check holds the ports, pins,
  pin order and outline against 1.1's final layout.
- The ``clk`` insertion and pin load that the hub's tree is balanced
  against. In the Liberty views the minimum and maximum ``clk`` insertion
  lie within 10 ps of 1.1's at SS and FF (at the first slew point
  111.1 / 190.4 ps at SS against 117.8 / 195.2, 74.5 / 117.4 ps at FF
  against 73.4 / 120.4, run r16), the pin capacitance within 1 fF (9.20
  against 9.55 fF at SS; ``ring_clk`` 7.94 against 7.23 fF).
  ``ring_clk``'s insertion lies within 6.2 ps of 1.1's, which is 1.2 ps
  beyond the 5 ps that the specification allows it at SS.
- The port budgets, the memories' clock lead and the hold margin kept for
  the hub (at least 6 ps at FF).

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.1
     - Release 1.2
   * - Power at TT on the workload (sign-off, an estimate)
     - 71.9 mW, logic 24.7 mW, clock network 6.26 mW
     - see the README's table of release 1.2 (run r16)
   * - Static IR drop inside the block
     - 1.05%
     - 1.03%, within the block's share of 1.05%
   * - Scan chains 1 and 5
     - 772 flops, not inverted
     - 773 flops, inverted
   * - Scan chains 2 and 4
     - 773 flops, inverted
     - 772 flops, not inverted
   * - GDS
     - ``build/eco/flow/final.gds``
     - ``build/r12/flow/final.gds`` (``make r12-gds``)
   * - Netlist, SPEF
     - ``build/eco/views/``
     - ``build/r12/views/``
   * - LEF, Liberty, constraints
     - ``handoff/1.1/``
     - ``handoff/1.2/``

Chains 0, 3 and 6 keep 1.1's lengths (772, 773, 773) and inversions (0, 1,
1), and chain 7 on ``ring_clk`` keeps 542 flops, not inverted; ``make
r12-checks`` traces all eight from 1.2's layout. The Liberty views carry no
power tables, so the hub takes the power from the table above.

The interface arcs of the Liberty views are not 1.1's. The regions put the
port registers at their pins, the input registers in the west strip and
the output registers along the east edge, so the port paths are shorter
and differ from 1.1's pin by pin. At 20 ps slews and 5 fF, ``sym_out``'s
clock-to-output is on average 28 ps earlier than 1.1's at SS and 12.5 ps
earlier at FF (up to 77 and 37 ps), and ``sym_in``'s hold time is on average
9.6 ps larger at SS and 5.6 ps at FF (up to 33 and 18 ps), while its setup
time is smaller. A hub that takes 1.2 must time ``sym_out`` into the
demapper and ``sym_in`` from the equalizer with 1.2's views, and the
demapper's hold at ``sym_out`` is the case to watch: with 1.1's 6 ps
margin, an output that arrives 12.5 ps earlier at FF misses it. The
hand-off check (``make check-handoff-liberty``) lists every arc.

Release 1.3
===========

Release 1.3 is release 1.1's function in a smaller outline, for the hub's
next revision. Its function, registers, ID (0x504E4302) and software
interface are 1.1's. It is not a drop-in for 1.1 or 1.2: the hub places its
eight copies anew from 1.3's LEF, joins its grid to the new power pins,
balances its clock tree for the new insertion, and times every interface
with 1.3's views. The views are built by ``make r13-views`` into
``build/r13/views/``, the GDS by ``make r13-gds`` into
``build/r13/flow/final.gds``, and the text views are kept in
``handoff/1.3/``.

What does not change:

- Ports, port names and the order of the pins along each edge. Sign-off's
  frozen check holds the ports and pin order against 1.1's final layout.
- The function and registers, the reset and clock scheme, and the scan
  ports and modes.
- The block's share of the hub's static drop: at most 1.05% (0.78% on VDD
  in run r21).
- The hold margin kept for the hub at the block's ports (at least 6 ps at
  FF).

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.2
     - Release 1.3 (run r21)
   * - Die
     - 98.712 x 137.43 um, 13,566 um2
     - 91.80 x 127.44 um, 11,699 um2
   * - Core
     - 1,788 sites by 501 rows from (1.08, 1.08)
     - 1,660 sites by 464 rows from (1.08, 1.08)
   * - ``sym_in`` and ``sym_out`` pins
     - west and east edges, 256 each over 135.27 um
     - west and east edges, 256 each over 125.28 um (0.49 um a pin)
   * - ``rst_n``, ``adv_en``, ``clk``
     - middle of the north edge
     - middle of the north edge (x 44.4 to 46.4 um)
   * - Ring ports
     - north edge, east of the middle
     - north edge, from x 50.2 um to 88.7 um
   * - Test ports
     - south edge, 10 um either side of the middle
     - the same, about the new middle (x 35.9 to 55.9 um)
   * - Power pins on M9
     - 21.6 um pitch, from x 5.08 um
     - 21.6 um pitch, from x 5.08 um; four VDD and four VSS straps
   * - ``clk`` insertion in the Liberty views, min / max at the first slew
     - 117.8 / 195.2 ps SS, 73.4 / 120.4 ps FF (1.1)
     - 111.5 / 194.7 ps SS, 69.4 / 120.2 ps FF
   * - ``clk`` pin capacitance
     - 9.55 fF SS (1.1)
     - 2.75 fF SS, 3.21 fF FF: the root buffer stands under the pin
   * - ``ring_clk`` insertion, min / max at the first slew
     - 82.8 / 92.3 ps SS, 51.6 / 57.2 ps FF (1.1)
     - 75.0 / 87.2 ps SS, 47.0 / 54.3 ps FF; pin 6.45 fF SS
   * - Interface arcs
     - 1.1's or 1.2's views
     - 1.3's views: the port registers sit at their pins, as in 1.2
   * - GDS, netlist, SPEF
     - ``build/flow``, ``build/eco``, ``build/r12``
     - ``build/r13/flow/final.gds``, ``build/r13/views/``
   * - LEF, Liberty, constraints
     - ``handoff/``, ``handoff/1.1/``, ``handoff/1.2/``
     - ``handoff/1.3/``

The ``clk`` insertion is not matched to 1.1's. It comes out within 6 ps
of it at the first slew point, but nothing holds it there, and the pin
load is a third of 1.1's. The hub balances its tree against 1.3's Liberty
views. The memories are clocked about 64 ps ahead of
the registers at SS, as in earlier releases, which is internal to the
block.

The scan chains are stitched by place on 1.3's layout. Chains 0 to 6 on
``clk`` hold 772, 773, 772, 773, 772, 773 and 773 flops, and chains 1, 3, 5
and 6 invert; chain 7 on ``ring_clk`` holds 542 flops and does not invert
(run r21). ``make r13-checks`` traces all eight from the layout. The Liberty views carry no power tables; the README's
table of release 1.3 gives the power at TT on the workload.

Release 1.4
===========

Release 1.4 is the speed grade for the 10 GBd hub: release 1.1's
function, registers, ID (0x504E4302) and software interface, closed with
``clk`` at 1.25 GHz in the outline of releases 1.0 to 1.2. The hub keeps
the placement sites, pins and power pins of 1.2 and changes its clock, its
port budgets and the block's views. The views are built by ``make
speed-views`` into ``build/speed/views/``, the GDS by ``make speed-gds``
into ``build/speed/flow/final.gds``, and the text views are kept in
``handoff/1.4/``. The figures below are those of run r30.

What does not change:

- Outline, die (98.712 x 137.43 um), ports, pins, their places and order,
  and the power pins on M9. Sign-off's frozen check holds ports, pins, pin
  order and outline against 1.2's final layout, and 1.4's LEF differs from
  1.2's only in its title line.
- The function and registers, the reset and clock scheme, the ring clock
  at 200 MHz, and the scan ports and modes (shift at 100 MHz).
- The block's share of the hub's static drop: at most 1.05%.
- The hold margin kept for the hub at the block's ports (at least 6 ps at
  FF).

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.2
     - Release 1.4 (r30)
   * - ``clk`` period
     - 888.889 ps
     - 800 ps, setup uncertainty 25 ps
   * - Port budgets (input, output delay at the pins)
     - ``sym_in`` 400, ``adv_en`` 490, ``sym_out`` 355 ps
     - ``sym_in`` 360, ``adv_en`` 441, ``sym_out`` 320 ps; ring 2.0 ns as
       before
   * - ``clk`` insertion in the Liberty views, min / max at the first slew
     - 117.8 / 195.2 ps SS, 73.4 / 120.4 ps FF
     - 110.4 / 216.1 ps SS, 66.5 / 129.5 ps FF
   * - ``clk`` pin capacitance
     - 9.20 fF SS
     - 2.81 fF SS, 3.27 fF FF: the root buffer stands under the pin
   * - ``ring_clk`` insertion, min / max at the first slew
     - about 1.1's (82.9 / 92.3 ps SS)
     - 71.5 / 79.3 ps SS, 43.7 / 48.8 ps FF; pin 3.96 fF SS
   * - Interface arcs
     - 1.2's views
     - 1.4's views: the port registers sit at their pins, as in 1.2, and
       the faster operand flops do not reach the ports
   * - Power at TT on the workload
     - logic 23.12 mW, clock network 4.89 mW
     - see the release notes 1.4 (run r30)
   * - Scan chains
     - 772 or 773 flops on each ``clk`` chain
     - 776 or 777 (the spare flops are in), chains 1, 2, 4, 5 and 6
       invert; chain 7 on ``ring_clk`` 542 flops, not inverted
   * - GDS, netlist, SPEF
     - ``build/r12``
     - ``build/speed/flow/final.gds``, ``build/speed/views/``
   * - LEF, Liberty, constraints
     - ``handoff/1.2/``
     - ``handoff/1.4/``

The ``clk`` insertion is not matched to 1.2's: the hub rebalances its tree
for the new grade against 1.4's Liberty views. The memories are clocked
about 95 ps ahead of the registers at SS, which is internal to the block.

Spare cells
-----------

For metal-only changes the base layers hold 406 spare cells in 29 groups,
named ``spare_<region>_<group>_<kind><n>``: in the strip 2 groups, in the
tone path 12, in each slice region 3, in the north region 3. A group has a
tie-low and a tie-high cell, three NAND2x1, three NOR2x1, two INVx1, a
BUFx2, an AO22x1 meant as a 2:1 mux (the kit has no mux cell: its select's
other polarity takes one of the group's inverters), an AO22x1 and an
SDFHx1, all LVT. The logic cells' inputs are tied to the group's tie
cells and their outputs are open. A change cuts a tie connection and
routes the spare's pins on the signal layers; the tie cells then drive
what remains.

Each spare flop is clocked from its region's ungated ``clk`` leaf, has D
tied low and sits in the scan chain of its place. A change that uses one
keeps it in its chain, or stitches the chain past it, and changes the
chain's length or inversion that the hub's test program expects; the
unit picture of 1.4 (``doc/layout_units_14.png``) shows where the groups
stand.

Release 1.5
===========

Release 1.5 is release 1.4 with a loss-of-lock flag, made as a metal-only
change of 1.4's routed layout for wafers of 1.4 held before their metal
layers. Only 1.4's spare cells carry it, and only M1 to M4 and the vias V1
to V3 change. The views are built by ``make metal-views`` into
``build/metal/views/``, the GDS by ``make metal-gds`` into
``build/metal/flow/final.gds``, and the text views are kept in
``handoff/1.5/``. The figures below are those of runs r36, r37, r39
and r40.

What changes for the hub:

- The ID register reads 0x504E4303 (1.1 to 1.4 read 0x504E4302), so that
  firmware can tell the releases apart.
- Bit 4 of a kind-1 (status) word is ``lost``: 1 if the loop lost lock at
  least once since the previous kind-1 fetch, or since the core's reset
  state ended. It was 0 before. Firmware reads it with the status word
  it already fetches, and bit 0 ``locked`` still gives the state at the
  copy. The interface description (Loss-of-lock flag) has the rules.
- A ring reset after the core has copied a kind-1 word and before the
  ring node has taken it (about three ``ring_clk`` cycles) drops the word,
  and with it a flag that the copy has cleared. After a ring reset,
  firmware takes the loss status as unknown and fetches a new status word.
- The masks of M1 to M4 and V1 to V3. Every base layer and every mask from
  V4 up, the supply grid's M8 and M9 included, is 1.4's; sign-off's frozen
  check holds this against 1.4's final DEF.
- 18 of the 406 spare cells are used, in the groups ``spare_tone_11``,
  ``spare_north_0``, ``spare_north_1`` and ``spare_north_2`` (run r36 lists
  them). ``spare_north_1_flop0`` is now the flag's register; it stays in
  its scan chain at its place, so the chains keep their lengths and order,
  but its scan value is the flag and no longer a constant.

What does not change:

- Outline, pins, their places and order, the power pins, and 1.4's LEF,
  which is the same file in ``handoff/1.5/``.
- The cells and their places, the fill, the clock tree (insertion 222.3,
  229.2 and 236.8 ps at SS for the first, mean and last flop, skew 14.5 ps,
  as 1.4's), the clocks, port budgets and modes.
- Every other function, cycle for cycle: every output, history word and
  ring response but the ID read and bit 4 of a status word.

The timing views are 1.5's own and lie within 0.3 ps of 1.4's in every
class but one arc, measured with the project's hand-off comparison
(``signoff/checks/handoff_liberty.py``) against ``handoff/1.4/`` in both
directions, on the views of commit 61461d7 (run r39):

.. list-table::
   :header-rows: 1

   * - Class
     - Largest change, SS / FF
     - Where
   * - ``clk`` insertion (bound 10 ps)
     - 0.01 / 0.01 ps
     - 110.4 / 216.1 ps at SS at the first slew, as 1.4's
   * - ``ring_clk`` insertion
     - 0.09 / 0.01 ps
     -
   * - ``clk`` pin capacitance (bound 1 fF)
     - 0.00 fF
     -
   * - Setup, ``func`` and ``shift``
     - 0.29 / 0.10 ps later
     - ``rst_n`` in ``shift``, through the flag's reset gate
   * - Hold, later
     - 0.07 / 0.04 ps
     - ``ring_rst_n``, ``adv_en``
   * - Hold, earlier
     - 36.5 / 19.1 ps
     - ``ring_node_id[0]`` only: ``ring_out_data[0]``'s register now takes
       its D through the spare AO22 that sets the ID's bit 0, one cell
       more on the shortest path. The hub's hold margin on this static
       strap grows.
   * - Clock to output, output transition
     - 0.10 / 0.05 ps
     - ``ring_out_data[16]``

The hand-off constraints count the port budgets from the same reference
registers as 1.4's (``u_slice[3].u_lane3.q_cos[8]`` and
``u_ring.fetch_kind[1]``) and are the same files as 1.4's. The hub re-times
the block with 1.5's views, whose arcs pass sign-off with the same budgets
(run r40).

Views built before commit 61461d7 (runs r36 to r38) moved the ``clk``
insertion up to 5.5 ps later and some arcs up to 8.5 ps against 1.4's.
The cause was the final database of the change, which was read from the
spliced DEF without the layers' resistance and capacitance that every
stage of 1.4 sets; the views' extraction then guessed them from the
layers' sizes. The step now sets them, and the DEF, GDS and netlist keep
their sums (run r39).

Release 1.6
===========

Release 1.6 is the short-reach derivative of release 1.5. It keeps 1.5's
function at 1.125 GHz with a 64-word delay line and a 128-word history,
on smaller memories (``fakeregfile_64x64`` and ``fakeram7_128x64``) and in
a smaller outline. It is a new placement for the hub and not a drop-in for any
earlier release. The hub places its eight copies anew from 1.6's LEF,
joins its grid to the new power pins, balances its clock tree for the new
insertion and times every interface with 1.6's views. The views are built
by ``make short-views`` into ``build/short/views/``, the GDS by ``make
short-gds`` into ``build/short/flow/final.gds``, and the text views are
kept in ``handoff/1.6/``. In the GDS each memory is an empty cell of its
name, as before, for the hub to fill with the real memory's layout. The
figures below are those of run r45.

What does not change:

- Ports, port names and the order of the pins along each edge.
  Sign-off's frozen check holds the ports and pin order against release
  1.5's final layout.
- The reset and clock scheme, the ring clock at 200 MHz, and the scan
  ports and modes (shift at 100 MHz).
- The two orientations R0 and MX, the 21.6 um pitch of the M9 power pins,
  and the block's share of the hub's static drop, at most 1.05%.
- The hold margin kept for the hub at the block's ports, at least 6 ps at
  FF. In r45 it is +8.6 ps, at ``ring_in_data[34]``.

What changes:

.. list-table::
   :header-rows: 1

   * - Item
     - Release 1.5
     - Release 1.6 (r45)
   * - Die
     - 98.712 x 137.43 um, 13,566 um2
     - 88.776 x 123.39 um, 10,954 um2 (457 rows of 0.27 um)
   * - Core
     - 1,788 sites by 501 rows from (1.08, 1.08)
     - 1,604 sites by 449 rows from (1.08, 1.08), 86.616 x 121.23 um
   * - ``sym_in`` and ``sym_out`` pins, M4
     - west and east edges, 256 each over 135.27 um
     - west and east edges, 256 each from y 1.308 to 122.076 um (about
       0.47 um a pin), lane 0 at the south
   * - ``rst_n``, ``adv_en``, ``clk``, M5
     - middle of the north edge
     - middle of the north edge (x 43.2 to 44.6 um)
   * - Ring ports, M5
     - north edge, east of the middle
     - north edge, from x 48.9 to 85.5 um
   * - Test ports, M5
     - south edge, about the middle
     - south edge, from x 35.0 to 53.8 um
   * - Power pins on M9, 1.6 um wide
     - five VSS and four VDD straps
     - four VSS straps at x 5.08 + 21.6 k um and four VDD straps at
       x 15.88 + 21.6 k um (centres), from y 1.071 to 122.319 um
   * - ``clk`` period and port budgets
     - 800 ps; ``sym_in`` 360, ``adv_en`` 441, ``sym_out`` 320 ps
     - 888.9 ps, as releases 1.0 to 1.3; ``sym_in`` 400, ``adv_en`` 490,
       ``sym_out`` 355 ps; ring 2.0 ns as before
   * - ``clk`` insertion in the Liberty views, min / max at the first slew
     - 110.4 / 216.1 ps SS, 66.5 / 129.5 ps FF
     - 107.7 / 191.0 ps SS, 66.7 / 118.9 ps FF
   * - ``clk`` pin capacitance
     - 2.81 fF SS
     - 3.07 fF SS, 3.53 fF FF: the root buffer stands under the pin
   * - ``ring_clk`` insertion, min / max at the first slew
     - 71.5 / 79.3 ps SS, 43.7 / 48.8 ps FF
     - 72.9 / 80.7 ps SS, 44.4 / 49.2 ps FF; pin 4.92 fF SS, 5.38 fF FF
   * - ID (0x00)
     - 0x504E4303
     - 0x504E4304
   * - Scan chains
     - 776 or 777 flops on each ``clk`` chain; chain 7 542 flops, not
       inverted
     - chains 0, 1, 3 and 5 hold 774 flops and do not invert, chains 2, 4
       and 6 hold 775 and invert; chain 7 on ``ring_clk`` holds 537 flops
       and inverts
   * - Interface arcs
     - 1.5's views
     - 1.6's views; the port registers sit at their pins, as in 1.2
   * - GDS, netlist, SPEF
     - ``build/metal/flow/final.gds``, ``build/metal/views/``
     - ``build/short/flow/final.gds``, ``build/short/views/``
   * - LEF, Liberty, constraints
     - ``handoff/1.5/``
     - ``handoff/1.6/``
   * - Reference model
     - 1.5's patched model
     - 1.6's patched model in ``build/short/src/model/`` (``make
       short-src``), created with ``delay_words=64`` and
       ``history_words=128``

Placement
---------

The copies stand in one column as for release 1.0, alternating R0 and MX
from the south, every one at the same x origin on the hub's 21.6 um M9
grid, and the hub places no cells within 2.16 um of a copy's outline. With
the hub's M4 tracks at 0.012 + 0.048 k um from its row origin, an R0 copy
stands on a multiple of 2.16 um and an MX copy 0.81 um past one, which
keeps every side pin on a track. The channels then come out as 11.34 um
between facing north edges and 11.88 um between facing south edges, and
the column of eight is 1,068.12 um tall. The own check places eight
copies this way from 1.6's LEF, finds all 5,112 signal pins on their
tracks and the power pins on the hub's grid in both orientations, and
routes 476 hub nets to the pins with no violation (``make short-checks``,
r45).

Firmware
--------

Firmware reads the ID before it relies on a field whose range depends on
the release. With ID 0x504E4304 the delay line and the history are these,
and the interface description (Smaller memories) gives every field:

.. list-table::
   :header-rows: 1

   * - Item
     - Releases 1.0 to 1.5
     - Release 1.6
   * - DELAY.D
     - 16 to 127, walk-off -8 to +103 cycles
     - 16 to 63, walk-off -8 to +39 cycles; a write of 64 to 127 stores 63
   * - Zero walk-off
     - D = 24
     - D = 24
   * - History depth
     - 256 words
     - 128 words
   * - HISTORY.post
     - 0 to 255, reset 128
     - 0 to 127, reset 64; a write of 128 to 255 stores 127
   * - hp in the status word
     - 0 to 255
     - 0 to 127, advancing modulo 128
   * - History fetch (kind 0)
     - the word at the address
     - the word at the address modulo 128; FETCH's status shows the
       address as written

A driver written for 1.5 runs on 1.6 unchanged as long as its delays stay
within 16 to 63, its post counts within 127 and its history addresses
below 128, and it takes hp as counting modulo 128. Larger values of D and
post are stored clamped and read back so.

Power and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Power at TT on the sustained workload (estimate)
     - 70.22 mW, of which the memories 47.24 mW, logic 22.98 mW and the
       clock network 4.80 mW
   * - Static IR drop inside the block, sources at its M9 pins (estimate)
     - 0.78% on VSS (5.44 mV) at slice 1's delay memory, 0.57% on VDD
       (4 mV) at a memory clock buffer in the strip
   * - ``clk`` insertion at SS, own check
     - 197.0, 205.9 and 211.0 ps for the first, mean and last register,
       skew 14.0 ps; the memories 126.6 to 141.0 ps
   * - ``ring_clk`` insertion at SS, own check
     - 97.1 to 99.5 ps, skew 2.4 ps

The block's drop of 0.78% leaves the hub about 2.2% of the 3% limit from
its bumps to the block's M9 pins. The port budgets count from the mean
clock arrival at the block's registers in sign-off, 188.7 ps at SS and
113.7 ps at FF for ``clk``, and the hand-off constraints take
``u_slice[2].u_lane1.i_sin[3]`` and ``u_ring.fetch_data[10]`` as the
reference registers. The memories are clocked about 71 ps ahead of the
registers at SS, which is internal to the block. The Liberty views carry
no power tables, so the hub takes the power from the table above.

Spare cells
-----------

The base layers hold 406 spare cells in 29 groups, as in release 1.4:
2 groups in the strip, 12 in the tone path, 3 in each slice region and
3 in the north region, named and built as 1.4's. The spare flops have D
tied low, sit on their region's ungated ``clk`` leaf and are counted in
the chain lengths above.

Releases 1.5.1 and 1.6.1
========================

Releases 1.5.1 and 1.6.1 are 1.5 and 1.6 with the reset mend (design
specification, Releases 1.5.1 and 1.6.1). For the hub they are drop-ins
for 1.5 and 1.6: the outline, pins, ports, clocks, modes, port budgets
and power pins are unchanged, and 1.5.1 keeps 1.4's base layers and every
mask from V4 up, as 1.5 does. The text views are rebuilt in
``handoff/1.5/`` and ``handoff/1.6/``.

What changes for the hub:

- Firmware that reads APPLY while a core reset begins sees core_in_reset
  one ``ring_clk`` cycle later than before, with busy and queued at 0
  from then on, and a history command or fetch written in the cycle
  before is accepted and then cut by the reset, as the interface
  description says (Resets).
- A core reset in the second half of a ``clk`` cycle that ends a
  recording step keeps that step's record in the history memory, and no
  other word changes.
- A core reset, however short, is followed by the automatic apply of the
  shadows, and a ring reset stops a fetch whose copy is more than one
  ``clk`` cycle away, as in 1.5 and 1.6.
- Release 1.5.1's Liberty views are its own and match flat timing within
  0.4 ps at every port (own check, run r57).
- Release 1.6.1's timing views are its own, from a new layout: ``clk``
  reaches the registers in 209.2 to 223.5 ps at SS (skew 14.3 ps) and
  ``ring_clk`` in 95.2 to 97.8 ps (own clock tree check, run r56), so the
  hub balances its tree to 1.6.1's Liberty views.
