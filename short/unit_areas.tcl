# Cell area of each unit and the fill of each region, from a layout's DEF,
# by release 1.2's membership rule; the regions of release 1.6 are sized
# from its output
# Environment: AREA_DEF, AREA_OUT, and AREA_REGIONS for the regions' file

source short/settings.tcl
if {[info exists ::env(AREA_REGIONS)]} {
  source $::env(AREA_REGIONS)
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $::env(AREA_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit_of [unit_membership $block]

proc cell_area {inst} {
  set master [$inst getMaster]
  return [expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}]
}

set area [dict create]
set cells [dict create]
dict for {name unit} $unit_of {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock]} continue
  dict incr cells $unit
  dict set area $unit [expr {[dict exists $area $unit] ? [dict get $area $unit] + [cell_area $inst] : [cell_area $inst]}]
}

set out [open $::env(AREA_OUT) w]
puts $out "# Units and regions of [file tail $::env(AREA_DEF)]"
puts $out [format "%-12s %8s %10s" unit cells area_um2]
set total 0.0
foreach unit [lsort [dict keys $area]] {
  puts $out [format "%-12s %8d %10.1f" $unit [dict get $cells $unit] [dict get $area $unit]]
  set total [expr {$total + [dict get $area $unit]}]
}
puts $out [format "%-12s %8s %10.1f" all "" $total]
puts $out ""
puts $out [format "%-10s %10s %10s %8s" region cells_um2 box_um2 fill]
dict for {region units} $region_units {
  set sum 0.0
  foreach unit $units {
    if {[dict exists $area $unit]} {
      set sum [expr {$sum + [dict get $area $unit]}]
    }
  }
  set box_area 0.0
  foreach box [dict get $region_boxes $region] {
    lassign $box x1 y1 x2 y2
    set box_area [expr {$box_area + ($x2 - $x1) * ($y2 - $y1)}]
  }
  puts $out [format "%-10s %10.1f %10.1f %7.1f%%" $region $sum $box_area [expr {100.0 * $sum / $box_area}]]
}
close $out
puts [read [open $::env(AREA_OUT)]]
