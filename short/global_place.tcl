# Unit regions and global placement
#
# The regions are set after the scan swap, which builds every flop anew.

source short/settings.tcl
load_stage 3_scan_swap

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Unit regions
# Each unit's cells go into a group whose region keeps them in their place
# of the floorplan while they are placed.
set unit_of [unit_membership $block]
set regions {}
dict for {region boxes} $region_boxes {
  set handle [odb::dbRegion_create $block $region]
  $handle setRegionType INCLUSIVE
  foreach box $boxes {
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    odb::dbBox_create $handle $x1 $y1 $x2 $y2
  }
  set group [odb::dbGroup_create $handle $region]
  dict set regions $region $group
}
set members [dict create]
dict for {region units} $region_units {
  foreach unit $units {
    dict set group_of $unit [dict get $regions $region]
  }
}
dict for {name unit} $unit_of {
  set inst [$block findInst $name]
  if {[[$inst getMaster] isBlock] || ![dict exists $group_of $unit]} continue
  [dict get $group_of $unit] addInst $inst
  dict incr members $unit
}
dict for {unit count} $members {
  puts [format "Region: %-12s %6d cells" $unit $count]
}


global_placement -timing_driven -density $place_density

# The regions serve the global placement only. The detailed placer keeps
# every cell that joins no group out of all regions, so the port, repair,
# hold and clock buffers that come later would be pushed into the few gaps
# between them. Legalizing moves the placed cells only a little, so the
# units stay in their regions without them.
foreach group [$block getGroups] {
  odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
  odb::dbRegion_destroy $region
}

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
