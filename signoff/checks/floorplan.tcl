# Floorplan, pins, memories, scan chains and layers of a placed layout

source signoff/checks/common.tcl
source signoff/checks/floorplan_shared.tcl

# The core is rounded to whole sites and rows, and the column of delay
# memories sets its least height, which can lift the aspect above 1.4 at the
# starting utilization; 5% leaves room for that column.
set target_utilization 0.56
set utilization_tolerance 0.01
set target_aspect 1.4
set aspect_tolerance 0.05
set chain_tolerance 0.02
set west_strip_limit 12.0

# Settings
puts "Settings"
if {abs($utilization - $target_utilization) > 1e-6} {
  fault "the flow's utilization is $utilization, not $target_utilization"
}
if {abs($aspect - $target_aspect) > 1e-6} {
  fault "the flow's aspect is $aspect, not $target_aspect"
}
if {$macro_halo_x <= 0 || $macro_halo_y <= 0} {
  fault "the flow's keep-out around the memories is $macro_halo_x by $macro_halo_y um"
}
figure "keep-out around memories (um)" "$macro_halo_x beside, $macro_halo_y above and below"

# Starting utilization
# The floorplan after the scan swap holds the netlist that sized the core
puts "Floorplan"
set block [read_layout [input_file CHECK_START_DEF]]
set start_utilization [core_utilization $block]
set start_core [$block getCoreArea]
set start_core [list [$start_core xMin] [$start_core yMin] [$start_core xMax] [$start_core yMax]]
figure "starting utilization" [format "%.1f%% (%.0f%% +- %.0f)" [expr {100 * $start_utilization}] \
  [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
if {abs($start_utilization - $target_utilization) > $utilization_tolerance} {
  fault [format "starting utilization %.1f%% is off %.0f%% by more than %.0f points" \
    [expr {100 * $start_utilization}] [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
}

# Outline
set block [read_layout [input_file CHECK_DEF]]
set db [ord::get_db]
set tech [$db getTech]
set die [$block getDieArea]
set core [$block getCoreArea]
if {$start_core ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
  fault "the core moved after the floorplan: [box_text $block $core]"
}
set core_aspect [expr {double([$core dy]) / [$core dx]}]
figure "core (um)" [format "%.2f x %.2f" [microns $block [$core dx]] [microns $block [$core dy]]]
figure "core aspect" [format "%.3f (%.2f +- %.0f%%)" $core_aspect $target_aspect [expr {100 * $aspect_tolerance}]]
if {abs($core_aspect / $target_aspect - 1) > $aspect_tolerance} {
  fault [format "core aspect %.3f is more than %.0f%% off %.2f" $core_aspect [expr {100 * $aspect_tolerance}] $target_aspect]
}
figure "placed utilization" [format "%.1f%%" [expr {100 * [core_utilization $block]}]]

# Memories
puts "Memories"
set delay_memories {}
set history_memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    fakeregfile_128x64 { lappend delay_memories $inst }
    fakeram_256x64 { lappend history_memories $inst }
    default { fault "unexpected macro [plain_name $inst] ([$master getName])" }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "[plain_name $inst] is [$inst getPlacementStatus], not fixed"
  }
}
if {[llength $delay_memories] != 4 || [llength $history_memories] != 1} {
  fault "[llength $delay_memories] delay memories and [llength $history_memories] history memories, not 4 and 1"
}

# Delay memories in one column near the west edge, slice j in band j from
# the south, R0 with the pins west
set band [expr {[$core dy] / 4.0}]
set column {}
foreach inst $delay_memories {
  set name [plain_name $inst]
  set box [$inst getBBox]
  lappend column [$box xMin]
  if {[$inst getOrient] ne "R0"} {
    fault "$name is [$inst getOrient], not R0"
  }
  set sides [pin_side $inst]
  if {[dict keys $sides] ne "west"} {
    fault "$name has pins facing [dict keys $sides], not only west"
  }
  if {![regexp {u_slice\[(\d+)\]} $name -> slice]} {
    fault "$name belongs to no slice"
    continue
  }
  set middle [expr {([$box yMin] + [$box yMax]) / 2.0 - [$core yMin]}]
  if {int(floor($middle / $band)) != $slice} {
    fault "$name lies in band [expr {int(floor($middle / $band))}], not in its slice's band $slice"
  }
  figure "slice $slice delay memory" "[$inst getOrient] at [box_text $block $box]"
}
if {[llength [lsort -unique $column]] > 1} {
  fault "the delay memories do not stand in one column: x = [lsort -unique $column]"
}
if {[llength $column]} {
  set strip [microns $block [expr {[lindex $column 0] - [$core xMin]}]]
  figure "west strip (um)" [format "%.2f (at most %.1f)" $strip $west_strip_limit]
  if {$strip > $west_strip_limit} {
    fault [format "the delay column stands %.2f um from the core's west edge, over %.1f" $strip $west_strip_limit]
  }
}

# History memory at the north edge, mirrored so that its pins face east
foreach inst $history_memories {
  set name [plain_name $inst]
  set box [$inst getBBox]
  figure "history memory" "[$inst getOrient] at [box_text $block $box]"
  if {[$inst getOrient] ne "MY"} {
    fault "$name is [$inst getOrient], not MY"
  }
  set sides [pin_side $inst]
  if {[dict keys $sides] ne "east"} {
    fault "$name has pins facing [dict keys $sides], not only east"
  }
  set gap [microns $block [expr {[$core yMax] - [$box yMax]}]]
  if {$gap > $macro_halo_y} {
    fault [format "$name stands %.2f um below the core's north edge, more than its keep-out" $gap]
  }
}

# Keep-outs: no row and no cell within the halo of a memory
set halo_x [expr {round($macro_halo_x * [$block getDbUnitsPerMicron])}]
set halo_y [expr {round($macro_halo_y * [$block getDbUnitsPerMicron])}]
foreach inst [concat $delay_memories $history_memories] {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  set rows 0
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $keepout]} {
      incr rows
    }
  }
  if {$rows} {
    fault "$rows rows reach into the keep-out of [plain_name $inst]"
  }
  set cells {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    if {[overlap [$other getBBox] $keepout]} {
      lappend cells [plain_name $other]
    }
  }
  if {[llength $cells]} {
    fault "[llength $cells] cells in the keep-out of [plain_name $inst], such as [lindex $cells 0]"
  }
}

# Pins
puts "Pins"
set top_level [[$tech findLayer [lindex [split $signal_layers -] end]] getRoutingLevel]
set counts [dict create]
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fault "port $name has no pin"
    continue
  }
  set edge [pin_edge $block $bterm]
  set wanted ""
  dict for {side patterns} $port_edges {
    if {[matches_any $name $patterns]} {
      set wanted $side
    }
  }
  if {$wanted eq ""} {
    fault "port $name has no edge in the plan"
  } elseif {$edge ne $wanted} {
    fault "port $name is on the $edge edge, not $wanted"
  }
  dict incr counts $edge
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
        fault "port $name is on [[$box getTechLayer] getName], above the signal layers"
      }
    }
  }
}
figure "ports by edge" $counts

check_lanes $block
check_chains $block $chain_tolerance
check_layers $block $::env(CHECK_DEF)

finish floorplan
