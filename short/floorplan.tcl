# Floorplan of release 1.6: outline, memories, taps and pins

source short/settings.tcl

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

# Outline
# The counts are fixed in the settings, and the starting utilization of
# this netlist is reported against them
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
set sites $core_sites
set rows $core_rows
set core_width [expr {$sites * $site_width}]
set core_height [expr {$rows * $row_height}]
puts [format "Floorplan: cells %.1f um2, memories %.1f um2, core %.2f x %.2f um (%d sites, %d rows), starting utilization %.1f%%" \
  $cell_area $memory_area $core_width $core_height $sites $rows \
  [expr {100 * ($cell_area + $memory_area) / ($core_width * $core_height)}]]

set core_left $core_margin
set core_bottom $core_margin
set core_right [expr {$core_margin + $core_width}]
set core_top [expr {$core_margin + $core_height}]
initialize_floorplan -site $site \
  -die_area [list 0 0 [expr {$core_right + $core_margin}] [expr {$core_top + $core_margin}]] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $platform/openRoad/make_tracks.tcl

# Memory pins on the tracks
# A memory moves by less than a track pitch, so that the centres of its M4
# pins lie on the M4 tracks and under the M5 tracks. The pins stand three
# tracks apart along the edge, and off the tracks the router's vias onto
# them crowd each other.
proc track_gap {layer axis at direction} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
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
  set dx [track_gap M5 x [expr {([$box xMin] + [$box xMax]) / 2}] $direction]
  set dy [track_gap M4 y [expr {([$box yMin] + [$box yMax]) / 2}] $direction]
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  $inst setLocation [expr {$x + $dx}] [expr {$y + $dy}]
  $inst setPlacementStatus FIRM
}

# Delay memories
# One column behind the west strip that holds the input registers, slice 0
# at the bottom, each memory in the middle of its slice's quarter of the
# core. R0 leaves their pins on the west edge, facing the strip.
set delay_memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} continue
  if {![regexp {u_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice]} {
    error "delay memory [$inst getName] belongs to no slice"
  }
  dict set delay_memories $slice $inst
}
if {[lsort [dict keys $delay_memories]] ne {0 1 2 3}} {
  error "delay memories found for slices [dict keys $delay_memories]"
}
set band [expr {$core_height / 4}]
foreach slice {0 1 2 3} {
  set inst [dict get $delay_memories $slice]
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set y [expr {$core_bottom + $slice * $band + ($band - $height) / 2}]
  place_macro -macro_name [$inst getName] -location [list [expr {$core_left + $west_strip}] $y] -orientation R0 -exact
  align_to_tracks $inst up
  set box [$inst getBBox]
  puts [format "Memory %-40s at (%.3f, %.3f) to (%.3f, %.3f)" [$inst getName] [expr {[$box xMin] / double($dbu)}] \
    [expr {[$box yMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}

# History memory
# Under the north edge, its keep-out against the column's, so that no
# sliver of rows opens between them. MY puts its pins on the east edge,
# facing the ring node under the ring pins.
set middle [expr {$core_left + $core_width / 2}]
set column_east [expr {double([[[dict get $delay_memories 0] getBBox] xMax]) / $dbu}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeram7_128x64"} continue
  set height [expr {double([[$inst getMaster] getHeight]) / $dbu}]
  set x [expr {$column_east + 2 * $macro_halo_x}]
  set y [expr {$core_top - $height}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY -exact
  align_to_tracks $inst down
}

# Routing keep-out over the memory pins
# The pins stand 0.096 um apart on the delay memories and 0.144 um on the
# history memory, between the memories' own M4 supply bars. A via dropped
# onto one from M5 crowds its neighbours and the bars, which left over 800
# faults along release 1.0's delay column; reached from the side on M4,
# every pin routed clean there. M5 over the pin column is therefore closed.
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
}

# Taps and the keep-out around the memories
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo_x -halo_width_y $macro_halo_y

# Every row piece, the short ones west of the delay memories too, must hold
# a tap of its own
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
    puts "Row [$row getName] at [expr {[$box yMin] / double($dbu)}] um holds no tap"
    incr untapped
  }
}
if {$untapped} {
  error "$untapped rows hold no tap"
}

# Pins
# Symbols in lane order from the south end, west in and east out; the
# north edge holds the core clock and enable in the middle, the core reset
# west of them and the ring to the east, over the ring node; test ports go
# south.
proc place_row {names layer edge from to} {
  set count [llength $names]
  set step [expr {($to - $from) / $count}]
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
    incr index
  }
}
set die_right [expr {$core_right + $core_margin}]
set die_top [expr {$core_top + $core_margin}]

proc bus {name width} {
  set bits {}
  for {set bit 0} {$bit < $width} {incr bit} {
    lappend bits "$name\[$bit\]"
  }
  return $bits
}

place_row [bus sym_in 256] $pin_layer_side west $core_bottom $core_top
place_row [bus sym_out 256] $pin_layer_side east $core_bottom $core_top

set ring_pins [concat ring_clk ring_rst_n ring_in_valid [bus ring_in_data 48] \
  ring_out_valid [bus ring_out_data 48] [bus ring_node_id 6]]
place_row {rst_n adv_en clk} $pin_layer_top north [expr {$middle - 1.5}] [expr {$middle + 0.5}]
place_row $ring_pins $pin_layer_top north [expr {$middle + $history_gap}] [expr {$core_right - 2}]

set test_pins [concat scan_en test_mode [bus scan_in 8] [bus scan_out 8]]
place_row $test_pins $pin_layer_top south [expr {$middle - 10}] [expr {$middle + 10}]

save_stage 1_floorplan
