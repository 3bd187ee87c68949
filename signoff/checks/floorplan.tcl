# Floorplan, pins, memories, scan chains and layers of a placed layout

source signoff/checks/common.tcl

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

# The side of a memory that its signal pins face
proc pin_side {inst} {
  set box [$inst getBBox]
  set sides {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set west [expr {[$pin xMin] - [$box xMin]}]
    set east [expr {[$box xMax] - [$pin xMax]}]
    set south [expr {[$pin yMin] - [$box yMin]}]
    set north [expr {[$box yMax] - [$pin yMax]}]
    set nearest [lindex [lsort -real -index 1 [list [list west $west] [list east $east] \
      [list south $south] [list north $north]]] 0 0]
    dict incr sides $nearest
  }
  return $sides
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
proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

set edges {
  west {sym_in*}
  east {sym_out*}
  north {clk rst_n adv_en ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_node_id*}
  south {scan_en test_mode scan_in* scan_out*}
}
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
  dict for {side patterns} $edges {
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

# Symbol lanes: lane 0 at the south end, the same order in and out
proc pin_y {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

foreach bus {sym_in sym_out} {
  set order {}
  for {set bit 0} {$bit < 256} {incr bit} {
    set y [pin_y $block "$bus\[$bit\]"]
    if {$y eq ""} {
      fault "$bus\[$bit\] is missing"
      continue
    }
    lappend order [list $bit $y]
  }
  set order [lmap entry [lsort -integer -index 1 $order] { lindex $entry 0 }]
  dict set bus_order $bus $order
  set lanes [lmap bit $order { expr {$bit / 16} }]
  if {$lanes ne [lsort -integer $lanes]} {
    fault "the lanes of $bus do not rise from lane 0 at the south end"
  }
}
if {[dict get $bus_order sym_in] ne [dict get $bus_order sym_out]} {
  fault "sym_in and sym_out are not in the same order"
}
figure "lane 0 (sym_in, sym_out) at y (um)" [format "%.2f, %.2f" \
  [microns $block [pin_y $block {sym_in[0]}]] [microns $block [pin_y $block {sym_out[0]}]]]
figure "lane 15 (sym_in, sym_out) at y (um)" [format "%.2f, %.2f" \
  [microns $block [pin_y $block {sym_in[255]}]] [microns $block [pin_y $block {sym_out[255]}]]]

# Scan chains
puts "Scan chains"
set synchronizers [synchronizer_patterns]
if {[llength $synchronizers] == 0} {
  fault "no synchronizer found in the RTL"
}
set sync_flops [lmap pattern $synchronizers { string cat $pattern .* }]
set first_stages [lmap pattern $synchronizers { string cat $pattern {.stage\[0\]*} }]

set chained [dict create]
set lengths {}
for {set index 0} {$index < 8} {incr index} {
  set trace [trace_chain $block $index]
  if {[lindex $trace 0] ne "ok"} {
    fault "chain $index is broken: [lindex $trace 1]"
    lappend lengths 0
    continue
  }
  lassign $trace status flops inversions
  set clocks [dict create]
  foreach inst $flops {
    set name [plain_name $inst]
    if {[dict exists $chained $name]} {
      fault "$name is in chain [dict get $chained $name] and in chain $index"
    }
    dict set chained $name $index
    dict incr clocks [clock_port [$inst findITerm CLK]]
    if {[matches_any $name $sync_flops]} {
      fault "synchronizer flop $name is in chain $index"
    }
  }
  set wanted [expr {$index < $scan_chains_core ? "clk" : "ring_clk"}]
  if {[dict keys $clocks] ne $wanted} {
    fault "chain $index is clocked by [dict keys $clocks], not $wanted alone"
  }
  set last [plain_name [lindex $flops end]]
  if {[matches_any $last $first_stages]} {
    fault "chain $index ends on the synchronizer's first stage $last"
  }

  # SDFH has only QN, so each flop inverts
  set parity [expr {([llength $flops] + $inversions) % 2}]
  lappend lengths [llength $flops]
  figure "chain $index" "[llength $flops] flops on [dict keys $clocks], inverting: $parity"
}

# Every scan flop in one chain, every other flop a synchronizer
set scan_flops 0
set plain_flops 0
set unchained {}
set unscanned {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![is_flop $master]} continue
  set name [plain_name $inst]
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
    if {![dict exists $chained $name]} {
      lappend unchained $name
    }
  } elseif {[matches_any $name $sync_flops]} {
    incr plain_flops
  } else {
    lappend unscanned "$name ([$master getName])"
  }
}
figure "scan flops, synchronizer flops" "$scan_flops, $plain_flops"
if {[llength $unchained]} {
  fault "[llength $unchained] scan flops are in no chain, such as [lindex $unchained 0]"
}
if {[llength $unscanned]} {
  fault "[llength $unscanned] flops are neither scan flops nor synchronizers, such as [lindex $unscanned 0]"
}

set core_lengths [lrange $lengths 0 [expr {$scan_chains_core - 1}]]
if {[llength $core_lengths] && [::tcl::mathfunc::min {*}$core_lengths] > 0} {
  set mean [expr {[tcl::mathop::+ {*}$core_lengths] / double([llength $core_lengths])}]
  set spread [expr {([::tcl::mathfunc::max {*}$core_lengths] - [::tcl::mathfunc::min {*}$core_lengths]) / $mean}]
  figure "core chain spread" [format "%.2f%% of the mean (at most %.0f%%)" [expr {100 * $spread}] [expr {100 * $chain_tolerance}]]
  if {$spread > $chain_tolerance} {
    fault [format "chains 0 to %d differ by %.1f%% of their mean length" [expr {$scan_chains_core - 1}] [expr {100 * $spread}]]
  }
}
if {$scan_chains_core != 7} {
  fault "the flow stitches $scan_chains_core chains on clk, not 7"
}

# Layers
# Signals and clocks route no higher than the specification's top layer,
# and the two layers above it carry only the supplies
puts "Layers"
set limits [open signoff/pnc.limits.toml]
set limits_text [read $limits]
close $limits
if {![regexp {\mtop_layer\s*=\s*"(\w+)"} $limits_text -> top_layer]} {
  error "the limits give no top_layer"
}
set limit_level [[$tech findLayer $top_layer] getRoutingLevel]
foreach {name range} [list signal $signal_layers clock $clock_layers] {
  set highest [lindex [split $range -] end]
  figure "$name layers" $range
  if {[[$tech findLayer $highest] getRoutingLevel] > $limit_level} {
    fault "the flow routes ${name}s up to $highest, above $top_layer"
  }
}

set supply_layers {}
foreach net [$block getNets] {
  if {![$net isSpecial]} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      set layer [$wire getTechLayer]
      if {[$layer getRoutingLevel] <= $limit_level} continue
      if {[$net getSigType] ni {POWER GROUND}} {
        fault "special net [$net getName] has wires on [$layer getName]"
      }
      dict set supply_layers [$net getName] [$layer getName] 1
    }
  }
}
foreach supply {VDD VSS} {
  set layers [expr {[dict exists $supply_layers $supply] ? [lsort [dict keys [dict get $supply_layers $supply]]] : {}}]
  figure "$supply above $top_layer" $layers
  if {[llength $layers] < 2} {
    fault "$supply has no straps on both layers above $top_layer"
  }
}

# Routed signal wires, read from the DEF's net section
set handle [open $::env(CHECK_DEF)]
set in_nets 0
set high 0
while {[gets $handle line] >= 0} {
  if {[string match "NETS *" $line]} {
    set in_nets 1
  } elseif {[string match "END NETS*" $line]} {
    break
  } elseif {$in_nets} {
    foreach {whole layer} [regexp -all -inline {(?:ROUTED|NEW|FIXED|COVER)\s+(\w+)} $line] {
      set level [$tech findLayer $layer]
      if {$level ne "NULL" && [$level getRoutingLevel] > $limit_level} {
        incr high
      }
    }
  }
}
close $handle
if {$high} {
  fault "$high signal wire segments lie above $top_layer"
}

finish floorplan
