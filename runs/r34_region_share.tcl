# Run r34: why a unit's share of its region differs between two layouts
# of release 1.4 (by default after detailed placement and final).
#
# For the unit UNIT (default history) it reads each DEF in turn, takes the
# units' membership as the own regions check does, and prints how many of
# the unit's cells lie in its region, by kind (named register or gate,
# gate by its neighbours' vote), then follows the cells outside the region
# in the first layout into the second: still there and outside, moved
# inside, or gone. Inputs: FIRST_DEF, SECOND_DEF, REGIONS_FILE,
# CHECK_SETTINGS (as the own checks take them).

source signoff/checks/common.tcl
source relayout/units.tcl
source $::env(REGIONS_FILE)

set unit history
if {[info exists ::env(UNIT)] && $::env(UNIT) ne ""} {
  set unit $::env(UNIT)
}
set region ""
dict for {name units} $region_units {
  if {$unit in $units} {
    set region $name
  }
}
if {$region eq ""} {
  error "unit $unit is in no region"
}

proc inside_boxes {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Unit cells of one layout: name -> {x y inside named master}
proc survey {def unit region} {
  global region_boxes
  set block [read_layout $def]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set unit_of [unit_membership $block]
  set ::present [dict create]
  foreach inst [$block getInsts] {
    dict set ::present [$inst getName] [expr {[dict exists $unit_of [$inst getName]] ? [dict get $unit_of [$inst getName]] : "-"}]
  }
  set cells [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $unit_of $name] || [dict get $unit_of $name] ne $unit} continue
    # The memories stay out of the counts, as in the check
    if {[[$inst getMaster] isBlock] || [physical_only [$inst getMaster]]} continue
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set named [expr {[unit_by_name $name] ne ""}]
    dict set cells $name [list $x $y [inside_boxes $x $y [dict get $region_boxes $region]] \
      $named [[$inst getMaster] getName]]
  }
  return $cells
}

proc tally {label cells} {
  set counts [dict create]
  foreach key {named_in named_out voted_in voted_out} {
    dict set counts $key 0
  }
  dict for {name info} $cells {
    lassign $info x y inside named
    set key [expr {$named ? "named" : "voted"}]_[expr {$inside ? "in" : "out"}]
    dict incr counts $key
  }
  set total [dict size $cells]
  set inside [expr {[dict get $counts named_in] + [dict get $counts voted_in]}]
  puts [format "%-14s cells %6d  inside %6d (%.1f%%)  named %d/%d inside  by vote %d/%d inside" \
    $label $total $inside [expr {$total ? 100.0 * $inside / $total : 0}] \
    [dict get $counts named_in] [expr {[dict get $counts named_in] + [dict get $counts named_out]}] \
    [dict get $counts voted_in] [expr {[dict get $counts voted_in] + [dict get $counts voted_out]}]]
}

set first [survey [input_file FIRST_DEF] $unit $region]
set second [survey [input_file SECOND_DEF] $unit $region]

puts ""
puts "Unit $unit, region $region"
tally [file rootname [file tail $::env(FIRST_DEF)]] $first
tally [file rootname [file tail $::env(SECOND_DEF)]] $second

# Cells outside in the first layout, followed into the second
set fate [dict create]
set moves {}
dict for {name info} $first {
  lassign $info x y inside named master
  if {$inside} continue
  if {![dict exists $second $name]} {
    if {[dict exists $::present $name]} {
      dict incr fate "in unit [dict get $::present $name] in the second"
    } else {
      dict incr fate "removed ($master)"
    }
    continue
  }
  lassign [dict get $second $name] x2 y2 inside2 named2 master2
  set moved [expr {hypot($x2 - $x, $y2 - $y)}]
  lappend moves $moved
  dict incr fate [expr {$inside2 ? "inside in the second" : "outside in the second"}]
}
puts ""
puts "Cells outside in the first layout:"
dict for {key count} $fate {
  puts [format "  %-28s %6d" $key $count]
}
if {[llength $moves]} {
  set sorted [lsort -real $moves]
  puts [format "  their moves: median %.2f um, largest %.2f um" \
    [lindex $sorted [expr {[llength $sorted] / 2}]] [lindex $sorted end]]
}

# Cells of the second layout that the first did not hold in this unit
set new 0
set new_in 0
set new_masters [dict create]
dict for {name info} $second {
  if {[dict exists $first $name]} continue
  incr new
  incr new_in [lindex $info 2]
  dict incr new_masters [regsub {_ASAP7_75t_.*} [lindex $info 4] ""]
}
puts [format "Cells of the unit only in the second layout: %d, %d of them inside" $new $new_in]
foreach {master count} [lsort -integer -decreasing -stride 2 -index 1 $new_masters] {
  puts [format "  %-16s %5d" $master $count]
}

# Where the outside cells of the first layout stand, in 5 um bins: all of
# them, those that the second layout gives to another unit, and those
# still outside in the second
proc bin_of {x y} {
  return [format "x %3d-%3d y %3d-%3d" [expr {int($x / 5) * 5}] [expr {int($x / 5) * 5 + 5}] \
    [expr {int($y / 5) * 5}] [expr {int($y / 5) * 5 + 5}]]
}
foreach kind {all other_unit still_outside} {
  set bins [dict create]
  dict for {name info} $first {
    lassign $info x y inside
    if {$inside} continue
    if {$kind eq "other_unit" && ([dict exists $second $name] || ![dict exists $::present $name])} continue
    if {$kind eq "still_outside" && (![dict exists $second $name] || [lindex [dict get $second $name] 2])} continue
    dict incr bins [bin_of $x $y]
  }
  puts ""
  puts "Outside cells of the first layout by 5 um bin, $kind (most first):"
  foreach {bin count} [lrange [lsort -integer -decreasing -stride 2 -index 1 $bins] 0 11] {
    puts [format "  %s  %5d" $bin $count]
  }
}
exit 0
