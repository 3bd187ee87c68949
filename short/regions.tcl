# Unit regions of release 1.6, in um on its core (x 1.08 to 87.696, y 1.08
# to 122.31)
#
# First sizing from release 1.2's placed cells by unit, at the fills that
# release 1.3 placed them at: strip 339 um2, tone path 2,218 um2 at 71%,
# each slice about 642 um2 at 70%, north 591 um2 at 70%. The strip runs
# west of the delay column's keep-out (x 8.26), the tone path east of it
# (x 20.62). The north region takes a band along the north edge over the
# slices and a foot down between the tone path and the slices, from the
# history memory's keep-out (x 41.34) and, under the memory, from x 39.0:
# on 1.6's first layout (run r43) the history recorder's cells gathered on
# both sides of the foot's first west edge at x 42.07, and 10.1% of them
# lay outside it. Eight rows along the south edge under the tone path
# stay outside every region, for the cells of no unit, which the placer
# keeps out of the regions; the sliver beside the history memory's
# keep-out had held them on that layout.

set region_boxes {
  strip   {{1.08 1.08 8.26 122.31}}
  tone    {{20.62 3.24 54.90 80.00} {20.62 80.00 39.00 99.55}}
  slice_0 {{54.90 1.08 87.696 29.06}}
  slice_1 {{54.90 29.06 87.696 57.04}}
  slice_2 {{54.90 57.04 87.696 85.02}}
  slice_3 {{54.90 85.02 87.696 113.00}}
  north   {{41.34 113.00 87.696 122.31} {41.34 99.55 54.90 113.00} {39.00 80.00 54.90 99.55}}
}

# Units in each region
set region_units {
  strip   {input delay_0 delay_1 delay_2 delay_3}
  tone    {tone_sum tone_filter pll interp}
  slice_0 {slice_0}
  slice_1 {slice_1}
  slice_2 {slice_2}
  slice_3 {slice_3}
  north   {history ring control}
}

# Share of a unit's cells that must lie in its region
set region_share 0.90

# A cell whose every net is wider than the vote takes (16 pins) joins no
# unit, and the detailed placer keeps such cells in the rows under the
# tone path. On release 1.6.1's netlist that exiled an inverter of the
# PLL's lock detector to the south edge, 85 um from its register, which
# followed it and stretched its clock gate's leaves. Such a cell takes the
# unit of most of its drivers instead.
if {[info commands unit_membership_by_vote] eq ""} {
  rename unit_membership unit_membership_by_vote
}
proc unit_membership {block} {
  set unit_of [unit_membership_by_vote $block]
  set added 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $unit_of $name] || ![is_placeable $inst] || [[$inst getMaster] isBlock]} continue
    set votes [dict create]
    set clock 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
        set clock 1
      }
      if {[$net getSigType] ne "SIGNAL" || [$iterm isOutputSignal]} continue
      foreach pin [$net getITerms] {
        set driver [[$pin getInst] getName]
        if {[$pin isOutputSignal] && [dict exists $unit_of $driver]} {
          dict incr votes [dict get $unit_of $driver]
        }
      }
    }
    if {$clock || ![dict size $votes]} continue
    set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 $votes]]
    dict set unit_of $name [lindex $ranked 0]
    incr added
  }
  puts "Membership: $added more cells by their drivers"
  return $unit_of
}
