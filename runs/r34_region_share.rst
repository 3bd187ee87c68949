=========================================================================
r34: why the history recorder's share of its region rises after placement
=========================================================================

Release 1.4's own regions check gives the history recorder 84.2% of its
cells in the north region after detailed placement and 93.4% on the final
layout (r30), and r30 left the cause unexamined. This run reads the
layouts that the clean checkout of r33 rebuilt (equal by their sums to
r30's) with ``runs/r34_region_share.tcl``, which takes the units'
membership as the own regions check does (registers by name, other gates
by the vote of their neighbours on nets of up to 16 pins) and follows
each of the unit's cells from one layout to the next. Three pairs were
read: detailed placement against the clock tree, the clock tree against
the tree's repair, and detailed placement against the final layout.

.. code-block:: sh

   FLOW_DIR=build/speed/flow DESIGN=pnc THREADS=4 \
     PLATFORM_DIR=$FLOW_HOME/platforms/asap7 \
     RELAYOUT_HOOKS=tools/relayout_hooks.tcl LAYOUT_OPTIONS=tools/layout_options.tcl \
     CHECK_SETTINGS=speed/libraries.tcl REGIONS_FILE=speed/regions.tcl \
     FIRST_DEF=build/speed/flow/6_detail_place.def SECOND_DEF=build/speed/flow/13_final.def \
     <layout tool> runs/r34_region_share.tcl

(``<layout tool>`` is the router's shell, ``$(LAYOUT_RUN)`` in
``tools/tools.mk``.)

Result
======

.. list-table::
   :header-rows: 1

   * - Layout
     - History cells
     - Inside the north region
     - Registers (by name) inside
     - Gates (by vote) inside
   * - ``6_detail_place``
     - 1,014
     - 854 (84.2%)
     - 139 of 139
     - 715 of 875
   * - ``7_clock_tree``
     - 1,014
     - 854 (84.2%)
     - 139 of 139
     - 715 of 875
   * - ``8_tree_repair``
     - 961
     - 886 (92.2%)
     - 139 of 139
     - 747 of 822
   * - ``13_final``
     - 1,010
     - 943 (93.4%)
     - 139 of 139
     - 804 of 871

The own regions check, run on the same two DEFs, gives the same counts
(1,014 cells and 84.2% after detailed placement, 1,010 and 93.4% on the
final layout).

The rise comes in the tree's repair and is a change of count, not of
place. Of the 160 history cells outside the region after detailed
placement, the final layout holds:

- 62 still outside, at the same places (median move 0.00 um);
- 68 counted in another unit, 60 of them in the PLL. They are gates just
  below the north column's foot (x 40 to 65 um, y 80 to 90 um, in the
  tone region), between the PLL's phase and the recorder's inputs. The
  repair removes and adds buffers on their nets, so that their
  neighbours' vote turns from the recorder to the PLL;
- 26 removed: synthesis's buffers (BUFx2 to BUFx6f) and inverters, which
  the repair takes out or replaces;
- 4 moved inside.

The repair and the later stages add 122 cells that count as the
recorder's (inverters, AO332x1, OR2x2, HB1xp67 hold cells and others),
118 of them inside the region, since they are placed beside the
registers they serve.

So the recorder's registers sit in their region from the start (139 of
139), and its boundary gates sit where global placement put them, half
of them below the north column's foot at the PLL and a few in the gap
west of the history memory (x 20 to 30 um, y 95 to 115 um), which no
region holds. The check's share on the final layout rests partly on the
vote that assigns those boundary gates. A share by registers alone, or
a region that reached further south, would not depend on the vote; the
first is not what the specification's rule counts, and the second would
take the PLL's room. Neither was tried. The target is judged on the
final layout, as before.
