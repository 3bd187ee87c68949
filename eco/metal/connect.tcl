# Release 1.5, step 1: the change connected on release 1.4's final database
# Environment: METAL_START (1.4's final database), FLOW_DIR

source speed/settings.tcl
source eco/metal/change.tcl

foreach lib $libs {
  read_liberty $lib
}
read_db $::env(METAL_START)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
file mkdir $flow_dir/reports

# Pins that each net gains and loses
set ::metal_spares_used {}
set gained [dict create]
set lost [dict create]
proc record_pin {net_var iterm dict_name} {
  upvar #0 $dict_name table
  dict lappend table $net_var $iterm
}
rename apply_metal_pin apply_metal_pin_plain
proc apply_metal_pin {block inst pin net_name changed_var} {
  upvar $changed_var changed
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL" && [$old getName] ne $net_name} {
    record_pin [$old getName] $iterm lost
  }
  apply_metal_pin_plain $block $inst $pin $net_name changed
  record_pin $net_name $iterm gained
}
set changed [apply_metal_change $block]

# Held layers
set held_layers {V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
# A via counts by its top layer: M5 and up for V4 and up
proc held_shapes {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set count 0
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set names [[$via getTopLayer] getName]
      } else {
        set names [[$box getTechLayer] getName]
      }
      foreach name $names {
        if {$name in $::held_layers} {
          incr count
        }
      }
    }
  }
  return $count
}

# Nets that lose a pin, and new nets, are routed whole; a net that only
# gains pins keeps its wiring and gets a branch from its pin nearest to
# the new ones
proc centre {iterm} {
  set box [[$iterm getInst] getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set plan [open $flow_dir/reports/metal_nets.txt w]
set held_problems 0
foreach name [lsort $changed] {
  set net [$block findNet $name]
  if {[string match eco15_* $name] || [dict exists $lost $name]} {
    set held [held_shapes $net]
    if {$held > 0} {
      incr held_problems
    }
    puts $plan [list route $name $held]
    continue
  }
  set new_pins [lmap iterm [dict get $gained $name] { string cat [[$iterm getInst] getName] / [[$iterm getMTerm] getName] }]
  set sum_x 0
  set sum_y 0
  foreach iterm [dict get $gained $name] {
    lassign [centre $iterm] x y
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength [dict get $gained $name]]
  set target [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
  set anchor ""
  set best 0
  foreach iterm [$net getITerms] {
    if {[lsearch -exact [dict get $gained $name] $iterm] >= 0} continue
    lassign [centre $iterm] x y
    set distance [expr {abs($x - [lindex $target 0]) + abs($y - [lindex $target 1])}]
    if {$anchor eq "" || $distance < $best} {
      set anchor $iterm
      set best $distance
    }
  }
  puts $plan [list tap $name [[$anchor getInst] getName] [[$anchor getMTerm] getName] \
    [format %.2f [expr {$best / double($dbu)}]] $new_pins]
}
close $plan
puts "Nets changed: [llength $changed]; nets routed whole with wiring on held layers: $held_problems"

set used [open $flow_dir/reports/metal_spares.txt w]
foreach name [lsort -unique $::metal_spares_used] {
  set inst [$block findInst $name]
  set box [$inst getBBox]
  puts $used [format "%s %s %.3f %.3f" $name [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}]]
}
close $used

write_db $flow_dir/1_connect.odb
write_def $flow_dir/1_connect.def
write_verilog $flow_dir/1_connect.v
