# Spare cells of release 1.6, for the hub's metal-only changes

set spare_prefix spare

# Cells of each group: kind, master, count, and the tie cell that holds
# its inputs. The kit has no 2:1 mux cell, so the mux is an AO22 whose
# select takes one of the group's inverters for its other polarity.
set spare_kinds {
  nand NAND2x1_ASAP7_75t_L 3 hi
  nor  NOR2x1_ASAP7_75t_L  3 lo
  inv  INVx1_ASAP7_75t_L   2 hi
  buf  BUFx2_ASAP7_75t_L   1 lo
  mux  AO22x1_ASAP7_75t_L  1 hi
  ao   AO22x1_ASAP7_75t_L  1 lo
  flop SDFHx1_ASAP7_75t_L  1 lo
}
set spare_ties {lo TIELOx1_ASAP7_75t_L hi TIEHIx1_ASAP7_75t_L}

# Groups by region, in proportion to the regions' cell area after global
# placement, which 1.6 shares among its regions as 1.4 did (tone 39%, each
# slice 11%, north 11%, strip 5%). At 14 cells a group that is 406 cells,
# 1.1% of the placed cells.
set spare_groups {
  strip   2
  tone    12
  slice_0 3
  slice_1 3
  slice_2 3
  slice_3 3
  north   3
}

# Width of one row of a group's cells (um); a group takes two or three
# rows at its spread point
set spare_row_width 2.7

# Spare cells out of the repairs' reach. The flops are marked only once the
# chains and the clock tree have wired them, since the database refuses to
# connect or disconnect a pin of a marked cell.
proc mark_spares {block} {
  set marked 0
  foreach inst [$block getInsts] {
    if {[string match ${::spare_prefix}_* [$inst getName]]} {
      $inst setDoNotTouch 1
      incr marked
    }
  }
  return $marked
}
