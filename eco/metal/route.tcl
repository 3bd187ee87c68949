# Release 1.5, step 2: the change's wiring, routed in a scratch copy
# Environment: FLOW_DIR
#
# The router moves neighbours and reroutes whole nets, so in this copy
# every net that the change leaves alone holds its wiring as special
# wires, which the router treats as fixed. A net that only gains pins
# keeps its wiring the same way and is left with its anchor pin and its
# new pins, so that only the branch between them is routed. The routes go
# on M2 to M4 over the cells' M1 pins. The branches and whole routes are
# then spliced into the connected DEF (eco/metal/splice.py); nothing else
# of this copy is kept.

source speed/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $flow_dir/1_connect.def
set block [ord::get_db_block]

# Nets of the change
set routed [dict create]
set tapped [dict create]
set plan [open $flow_dir/reports/metal_nets.txt]
while {[gets $plan line] >= 0} {
  switch [lindex $line 0] {
    route { dict set routed [lindex $line 1] 1 }
    tap { dict set tapped [lindex $line 1] [lrange $line 2 end] }
  }
}
close $plan

# A net's wiring as special wires of the same net
proc hold_wiring {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return 0
  }
  set swire [odb::dbSWire_create $net ROUTED]
  set paths [odb::new_dbWirePathItr]
  set path [odb::new_dbWirePath]
  set shape [odb::new_dbWirePathShape]
  set count 0
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $shape]} {
      set box [odb::dbWirePathShape_shape_get $shape]
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getVia]
        }
        set origin [$via getBBox]
        odb::dbSBox_create $swire $via [expr {[$box xMin] - [$origin xMin]}] \
          [expr {[$box yMin] - [$origin yMin]}] NONE
      } else {
        odb::dbSBox_create $swire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] NONE
      }
      incr count
    }
  }
  odb::dbWire_destroy $wire
  return $count
}

# A tapped net's branch ends on its own wiring: a pin of the copy is put on
# the net's M2 to M4 wire nearest to the new pins, and the router joins the
# new pins to it
set anchors [open $flow_dir/reports/metal_anchors.txt w]
proc anchor_on_wiring {net new_pins} {
  set block [$net getBlock]
  set sum_x 0
  set sum_y 0
  foreach pin $new_pins {
    set box [[$block findInst [file dirname $pin]] getBBox]
    incr sum_x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr sum_y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set target_x [expr {$sum_x / [llength $new_pins]}]
  set target_y [expr {$sum_y / [llength $new_pins]}]
  set best ""
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      if {[$sbox isVia] || [[$sbox getTechLayer] getName] ni {M2 M3 M4}} continue
      set x [expr {min(max($target_x, [$sbox xMin]), [$sbox xMax])}]
      set y [expr {min(max($target_y, [$sbox yMin]), [$sbox yMax])}]
      set distance [expr {abs($x - $target_x) + abs($y - $target_y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $sbox $x $y]
      }
    }
  }
  if {$best eq ""} {
    error "[$net getName] has no wire on M2 to M4 to join"
  }
  lassign $best distance sbox x y
  set half [expr {min([$sbox getDX], [$sbox getDY]) / 2}]
  set x [expr {min(max($x, [$sbox xMin] + $half), [$sbox xMax] - $half)}]
  set y [expr {min(max($y, [$sbox yMin] + $half), [$sbox yMax] - $half)}]
  set bterm [odb::dbBTerm_create $net "metal_anchor_[$net getName]"]
  $bterm setSigType SIGNAL
  $bterm setIoType INOUT
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin [$sbox getTechLayer] [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]
  $bpin setPlacementStatus FIRM
  puts $::anchors [format "%s %s %d %d %d" [$net getName] [[$sbox getTechLayer] getName] $x $y $distance]
}

set held_nets 0
set held_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net isSpecial] || [dict exists $routed $name]} {
    if {[dict exists $routed $name] && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    continue
  }
  incr held_shapes [hold_wiring $net]
  if {[dict exists $tapped $name]} {
    set new_pins [lindex [dict get $tapped $name] 3]
    foreach iterm [$net getITerms] {
      if {"[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" ni $new_pins} {
        $iterm disconnect
      }
    }
    foreach bterm [$net getBTerms] {
      $bterm disconnect
    }
    anchor_on_wiring $net $new_pins
    continue
  }
  $net setSpecial
  incr held_nets
}
close $anchors
puts "Held: $held_nets nets, $held_shapes shapes; routed whole: [dict size $routed]; branches: [dict size $tapped]"

# Routing
set_routing_layers -signal M2-M4
set_global_routing_layer_adjustment M2-M4 0.5
global_route -guide_file $flow_dir/reports/metal_guides.txt -verbose
detailed_route -bottom_routing_layer M2 -top_routing_layer M4 \
  -output_drc $flow_dir/reports/metal_route_drc.rpt -verbose 1
write_def $flow_dir/2_route.def
