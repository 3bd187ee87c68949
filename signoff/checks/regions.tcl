# Unit regions: each unit's cells inside its region, and the regions' density

source signoff/checks/common.tcl
source relayout/units.tcl

# Boxes and units of the release under check, by default release 1.2's
set regions_file relayout/regions.tcl
if {[info exists ::env(REGIONS_FILE)] && $::env(REGIONS_FILE) ne ""} {
  set regions_file $::env(REGIONS_FILE)
}
source $regions_file

set block [read_layout [input_file CHECK_DEF]]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

# Boxes in database units
set boxes [dict create]
dict for {region list} $region_boxes {
  foreach box $list {
    if {[llength $box] != 4} {
      fault "region $region has a box of [llength $box] numbers"
      continue
    }
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    if {$x1 >= $x2 || $y1 >= $y2} {
      fault "region $region has an empty box {$box}"
      continue
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      fault "region $region: box {$box} leaves the core"
    }
    dict lappend boxes $region [list $x1 $y1 $x2 $y2]
  }
}

# Overlapping boxes would count a cell for two regions
set flat {}
dict for {region list} $boxes {
  foreach box $list {
    lappend flat [list $region $box]
  }
}
for {set i 0} {$i < [llength $flat]} {incr i} {
  lassign [lindex $flat $i] region box
  lassign $box x1 y1 x2 y2
  for {set j [expr {$i + 1}]} {$j < [llength $flat]} {incr j} {
    lassign [lindex $flat $j] other other_box
    lassign $other_box u1 v1 u2 v2
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      fault "regions $region and $other overlap"
    }
  }
}

# Region of each unit
set region_of [dict create]
dict for {region units} $region_units {
  if {![dict exists $boxes $region]} {
    fault "region $region has no boxes"
  }
  foreach unit $units {
    if {[dict exists $region_of $unit]} {
      fault "unit $unit is in regions [dict get $region_of $unit] and $region"
    }
    dict set region_of $unit $region
  }
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

proc inside {x y list} {
  foreach box $list {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      return 1
    }
  }
  return 0
}

# Clock tree cells are in no unit, as in the membership
proc drives_clock {inst} {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
      return 1
    }
  }
  return 0
}

set unit_of [unit_membership $block]

# Cells of each unit, and cells of any unit or of the clock tree in each
# region's boxes, by their centre. The memories are placed by the floorplan
# and stay out of the counts.
set cells [dict create]
set inside_count [dict create]
set region_area [dict create]
set memories {}
set tree 0
set unassigned 0
set unassigned_examples {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories [$inst getBBox]
    continue
  }
  if {![is_placeable $inst] || [physical_only $master]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  dict for {region list} $boxes {
    if {[inside $x $y $list]} {
      dict set region_area $region [expr {[value_or $region_area $region 0.0] + [master_area $block $master]}]
      break
    }
  }

  set name [$inst getName]
  if {![dict exists $unit_of $name]} {
    if {[drives_clock $inst]} {
      incr tree
    } else {
      incr unassigned
      if {[llength $unassigned_examples] < 5} {
        lappend unassigned_examples [plain_name $inst]
      }
    }
    continue
  }
  set unit [dict get $unit_of $name]
  dict incr cells $unit
  if {[dict exists $region_of $unit] && [dict exists $boxes [dict get $region_of $unit]]
      && [inside $x $y [dict get $boxes [dict get $region_of $unit]]]} {
    dict incr inside_count $unit
  }
}

# Free area of a region: its boxes less the memories and their halos
proc covered_area {box keepouts} {
  lassign $box x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  set clipped {}
  foreach keepout $keepouts {
    lassign $keepout u1 v1 u2 v2
    set u1 [expr {max($u1, $x1)}]
    set v1 [expr {max($v1, $y1)}]
    set u2 [expr {min($u2, $x2)}]
    set v2 [expr {min($v2, $y2)}]
    if {$u1 >= $u2 || $v1 >= $v2} continue
    lappend clipped [list $u1 $v1 $u2 $v2]
    lappend xs $u1 $u2
    lappend ys $v1 $v2
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      if {[inside $x $y $clipped]} {
        set area [expr {$area + double([lindex $xs $i+1] - [lindex $xs $i]) * ([lindex $ys $j+1] - [lindex $ys $j])}]
      }
    }
  }
  return $area
}

set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set keepouts [lmap box $memories {
  list [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
}]
set free [dict create]
dict for {region list} $boxes {
  set area 0.0
  foreach box $list {
    lassign $box x1 y1 x2 y2
    set area [expr {$area + double($x2 - $x1) * ($y2 - $y1) - [covered_area $box $keepouts]}]
  }
  dict set free $region [expr {$area / $dbu / $dbu}]
}

# Table
set total [expr {[tcl::mathop::+ 0 {*}[dict values $cells]] + $unassigned}]
figure "layout" [file tail $::env(CHECK_DEF)]
figure "cells in units" [expr {$total - $unassigned}]
figure "cells in no unit" [format "%d (%.2f%%, at most 1%%)" $unassigned [expr {$total ? 100.0 * $unassigned / $total : 0}]]
figure "clock tree cells, left out" $tree
figure "memories, left out" [llength $memories]
figure "share required" [format "%.0f%%" [expr {100 * $region_share}]]
puts ""
puts [format "  %-12s %-8s %6s %6s %7s   %10s %10s %8s" unit region cells inside share "cell um2" "free um2" density]
set rows {}
dict for {region units} $region_units {
  foreach unit $units {
    lappend rows $unit $region
  }
}
foreach unit [lsort [dict keys $cells]] {
  if {![dict exists $region_of $unit]} {
    lappend rows $unit -
  }
}
set shown {}
set shortfalls {}
foreach {unit region} $rows {
  set count [value_or $cells $unit 0]
  set hits [value_or $inside_count $unit 0]
  set share [expr {$count ? double($hits) / $count : 0.0}]
  set area_text ""
  if {$region ni $shown && [dict exists $free $region]} {
    set area [value_or $region_area $region 0.0]
    set room [dict get $free $region]
    set area_text [format "%10.1f %10.1f %7.1f%%" $area $room [expr {$room > 0 ? 100 * $area / $room : 0}]]
  }
  lappend shown $region
  puts [string trimright [format "  %-12s %-8s %6d %6d %6.1f%%   %s" $unit $region $count $hits [expr {100 * $share}] $area_text]]

  if {$region eq "-"} {
    lappend shortfalls "unit $unit ($count cells) has no region"
  } elseif {$count == 0} {
    lappend shortfalls "unit $unit of region $region has no cells"
  } elseif {$hits < $region_share * $count} {
    lappend shortfalls [format "unit %s: %.1f%% of its cells in region %s" $unit [expr {100 * $share}] $region]
  }
}
puts ""
foreach message $shortfalls {
  fault $message
}

if {$total == 0} {
  fault "no cells in [file tail $::env(CHECK_DEF)]"
} elseif {$unassigned > 0.01 * $total} {
  fault "[format %.2f%% [expr {100.0 * $unassigned / $total}]] of the cells are in no unit, such as [join $unassigned_examples {, }]"
}

finish regions
