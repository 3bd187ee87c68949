=====================================================================
r42: release 1.6's pin access trial at the delay column
=====================================================================

The 64x64 register file's 208 signal pins stand 0.096 um apart, on every
second M4 track, where release 1.0's access from the side on M4 with M5
closed over the pin column was proven on every third track only. Before
the first full layout, slice 0's delay memory and its part of the input
strip were routed alone on the first placement of 1.6's netlist
(``make short-pin-trial THREADS=8``, ``short/pin_trial.tcl`` on
``build/short/flow/6_detail_place.odb``). That placement had the RTL of
commit de6ed60 and the layout scripts that commit c4c10d9 holds, but for
the history memory, which then stood 4.32 um west of the middle and has
since moved against the column's keep-out, far from slice 0's band. The
specification's section on release 1.6 named the fallback before the
trial ran, and was committed with c4c10d9: a keep-out of 3.0 um west of
the column, then an M5 closure of 0.3 um.

The trial keeps every signal net that touches the memory and every net
whose pins all lie in slice 0's quarter of the core west of the memory's
east keep-out (x 1.08 to 20.632, y 1.08 to 31.388), and takes out the
rest, the clock among them, in a scratch copy of the database:

.. code-block:: text

   Trial nets: 451 kept, 206 of them on the memory's 206 connected signal pins, 41674 taken out
   [INFO DRT-0199]   Number of violations = 39.
   ...
   [INFO DRT-0199]   Number of violations = 0.
   Trial result: 0 routing faults, 0 of 206 memory pins without a wire

Every connected pin was reached, and the router's faults, 39 after its
first pass, were all repaired by its third. The wires took 451 um of M2,
895 um of M3, 1,599 um of M4 and 562 um of M5. The two clock pins were
left out with the clock, and the full layout routes them (r43). No
fallback was needed, and the floorplan went on with the 2.0 um keep-out
and the 0.1 um closure.

Not judged by the trial: the column's other three memories, and the
wires that cross the strip from other units; the full layout's routing
(r43, sign-off's routing and DRC) covers both. The first attempt of the
script stopped on the spare cells, which are marked against changes;
the scratch copy lifts the mark.
