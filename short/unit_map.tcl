# Unit of every placed cell by release 1.2's membership, the spare cells
# and the regions, for the unit picture

source short/settings.tcl
source short/spare_settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set unit_of [unit_membership $block]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::dbu}]]
}

set out [open $::env(UNIT_MAP) w]
set die [$block getDieArea]
puts $out "die [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]"
dict for {region boxes} $region_boxes {
  foreach box $boxes {
    puts $out "region:$region $box"
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set label memory
  } elseif {[string match ${spare_prefix}_* $name]} {
    set label spare
  } elseif {[dict exists $unit_of $name]} {
    set label [dict get $unit_of $name]
  } elseif {[is_placeable $inst]} {
    set label clock_tree
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {[$iterm isOutputSignal] && ($net eq "NULL" || [$net getSigType] ne "CLOCK")} {
        set label none
      }
    }
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out "$label [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]"
}
close $out
