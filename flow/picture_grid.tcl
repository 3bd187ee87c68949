# Power grid shapes from M5 up and the memories' outlines, for the grid
# picture

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc microns {box} {
  global dbu
  return [format "%.3f %.3f %.3f %.3f" [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}

set out [open $::env(GRID_MAP) w]
puts $out "die [microns [$block getDieArea]]"
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    puts $out "memory [microns [$inst getBBox]]"
  }
}
set shown {M5 M6 M7 M8 M9}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  set supply [$net getName]
  foreach wire [$net getSWires] {
    foreach shape [$wire getWires] {
      if {[$shape isVia]} continue
      set layer [[$shape getTechLayer] getName]
      if {$layer ni $shown} continue
      puts $out "$supply:$layer [microns $shape]"
    }
  }
}
close $out
