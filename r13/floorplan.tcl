# Floorplan of release 1.3: outline, memories, taps and pins

source r13/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
foreach lib $libs {
  read_liberty $lib
}
read_verilog $::env(SYNTH_NETLIST)
link_design $design
read_sdc $func_sdc
source $platform/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set db [ord::get_db]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Outline
set cell_area 0.0
set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set twin [scan_twin $inst]
  if {$twin ne ""} {
    set master [$db findMaster $twin]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
set site_width 0.054
set row_height 0.27
set core_width [expr {$core_sites * $site_width}]
set core_height [expr {$core_rows * $row_height}]
puts [format "Floorplan: cells %.1f um2, memories %.1f um2, core %.2f x %.2f um (%d sites, %d rows), starting utilization %.2f%%" \
  $cell_area $memory_area $core_width $core_height $core_sites $core_rows \
  [expr {100 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]
initialize_floorplan -site $site -die_area [list 0 0 $die_right $die_top] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Memory pins on the tracks
# A memory moves by less than a track pitch, so that the centres of its M4
# pins lie on the M4 tracks and under the M5 tracks
proc track_gap {layer axis at direction} {
  set grid [$::block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  set step [expr {[lindex $lines 1] - [lindex $lines 0]}]
  set gap [expr {([lindex $lines 0] - $at) % $step}]
  if {$direction eq "down" && $gap} {
    set gap [expr {$gap - $step}]
  }
  return $gap
}

proc align_to_tracks {inst direction} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set box [$iterm getBBox]
      break
    }
  }
  set dx [track_gap M5 x [expr {([$box xMin] + [$box xMax]) / 2}] up]
  set dy [track_gap M4 y [expr {([$box yMin] + [$box yMax]) / 2}] $direction]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

# Delay memories
# Each stands at R0 with its pins on the west edge, facing the strip that
# writes it. The first column holds slices 3, 2 and 1 from the north edge
# down; slice 0's memory stands at the south edge one keep-out pair east
# of the column, beside the strip's foot.
set delay_memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  if {![regexp {u_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice]} {
    error "delay memory [$inst getName] belongs to no slice"
  }
  dict set delay_memories $slice $inst
}
if {[lsort [dict keys $delay_memories]] ne {0 1 2 3}} {
  error "delay memories found for slices [dict keys $delay_memories]"
}
set column_x [expr {$core_left + $west_strip}]
set top $core_top
foreach slice $column_order {
  set inst [dict get $delay_memories $slice]
  set height [microns [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list $column_x [expr {$top - $height}]] -orientation R0 -exact
  align_to_tracks $inst down
  set top [microns [[$inst getBBox] yMin]]
}
set column_east [microns [[[dict get $delay_memories [lindex $column_order 0]] getBBox] xMax]]
set inst [dict get $delay_memories $second_column_slice]
place_macro -macro_name [$inst getName] -location [list [expr {$column_east + 2 * $macro_halo_x}] $core_bottom] \
  -orientation R0 -exact
align_to_tracks $inst up

# History memory
# Under the north edge, its keep-out against the column's. MY puts its
# pins on the east edge, facing the ring node.
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram_256x64"} continue
  set height [microns [[$inst getMaster] getHeight]]
  place_macro -macro_name [$inst getName] -location [list [expr {$column_east + 2 * $macro_halo_x}] \
    [expr {$core_top - $height}]] -orientation MY -exact
  align_to_tracks $inst down
}

# Routing keep-out over the memory pins
# A via dropped onto a pin from M5 crowds its neighbours and the memory's
# own M4 supply bars; reached from the side on M4, every pin routes clean
set tech [$db getTech]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  set pins_left [$box xMax]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set pins_left [expr {min($pins_left, [[$iterm getBBox] xMin])}]
    }
  }
  set width [expr {round($memory_pin_keepout * $dbu)}]
  if {$pins_left == [$box xMin]} {
    set x1 [$box xMin]
    set x2 [expr {[$box xMin] + $width}]
  } else {
    set x1 [expr {[$box xMax] - $width}]
    set x2 [$box xMax]
  }
  odb::dbObstruction_create $block [$tech findLayer M5] $x1 [$box yMin] $x2 [$box yMax]
  puts [format "Memory %-40s %-4s at (%.2f, %.2f) to (%.2f, %.2f)" [$inst getName] [$inst getOrient] \
    [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Taps and the keep-out around the memories
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Every row piece, the short ones beside the memories too, must hold a tap
set taps {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "CORE_WELLTAP"} continue
  dict lappend taps [[$inst getBBox] yMin] [[$inst getBBox] xMin]
}
set untapped 0
foreach row [$block getRows] {
  set box [$row getBBox]
  set found 0
  if {[dict exists $taps [$box yMin]]} {
    foreach x [dict get $taps [$box yMin]] {
      if {$x >= [$box xMin] && $x < [$box xMax]} {
        set found 1
        break
      }
    }
  }
  if {!$found} {
    puts "Row [$row getName] at [microns [$box yMin]] um holds no tap"
    incr untapped
  }
}
if {$untapped} {
  error "$untapped rows hold no tap"
}

# Pins
# Ports are found by name pattern and put in bit order. Every port must
# take a place.
set placed [dict create]
proc ports {pattern} {
  set found {}
  foreach bterm [$::block getBTerms] {
    set name [$bterm getName]
    if {[regexp "^${pattern}(\\\[(\\d+)\\\])?\$" $name -> bit index]} {
      lappend found [list [expr {$bit eq "" ? -1 : $index}] $name]
    }
  }
  if {![llength $found]} {
    error "no port matches $pattern"
  }
  return [lmap pair [lsort -integer -index 0 $found] { lindex $pair 1 }]
}

proc place_row {names layer edge from to} {
  set step [expr {($to - $from) / [llength $names]}]
  set pitch 0.048
  set offset 0.012
  set index 0
  foreach name $names {
    set at [expr {$from + ($index + 0.5) * $step}]
    set at [expr {$offset + round(($at - $offset) / $pitch) * $pitch}]
    switch $edge {
      west  { set location [list 0.042 $at]; set size {0.084 0.024} }
      east  { set location [list [expr {$::die_right - 0.042}] $at]; set size {0.084 0.024} }
      north { set location [list $at [expr {$::die_top - 0.042}]]; set size {0.024 0.084} }
      south { set location [list $at 0.042]; set size {0.024 0.084} }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size
    dict set ::placed $name $edge
    incr index
  }
}

# Symbols in lane order from the south end, in on the west edge and out on
# the east edge
place_row [ports sym_in] $pin_layer_side west $core_bottom $core_top
place_row [ports sym_out] $pin_layer_side east $core_bottom $core_top

# North edge: core reset, advance enable and clock in the middle, the ring
# ports east of them
set middle [expr {$core_left + $core_width / 2}]
place_row [concat [ports rst_n] [ports adv_en] [ports clk]] $pin_layer_top north [expr {$middle - 1.5}] [expr {$middle + 0.5}]
set ring_ports [concat [ports ring_clk] [ports ring_rst_n] [ports ring_in_valid] [ports ring_in_data] \
  [ports ring_out_valid] [ports ring_out_data] [ports ring_node_id]]
place_row $ring_ports $pin_layer_top north [expr {$middle + $ring_pin_gap}] [expr {$core_right - 2}]

# Test ports on the south edge, as in release 1.0
set test_ports [concat [ports scan_en] [ports test_mode] [ports scan_in] [ports scan_out]]
place_row $test_ports $pin_layer_top south [expr {$middle - 10}] [expr {$middle + 10}]

set unplaced [lmap bterm [$block getBTerms] {
  if {[dict exists $placed [$bterm getName]]} continue
  $bterm getName
}]
if {[llength $unplaced]} {
  error "ports without a place: $unplaced"
}
puts "Pins: [dict size $placed] ports placed"

save_stage 1_floorplan
