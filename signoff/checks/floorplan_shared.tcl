# Parts of the floorplan checks that every release shares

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

proc pin_edge {block bterm} {
  set die [$block getDieArea]
  set box [$bterm getBBox]
  if {[$box xMin] == [$die xMin]} { return west }
  if {[$box xMax] == [$die xMax]} { return east }
  if {[$box yMax] == [$die yMax]} { return north }
  if {[$box yMin] == [$die yMin]} { return south }
  return inside
}

# Edges of the ports, by name
set port_edges {
  west {sym_in*}
  east {sym_out*}
  north {clk rst_n adv_en ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data* ring_node_id*}
  south {scan_en test_mode scan_in* scan_out*}
}

proc pin_y {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    return ""
  }
  set box [$bterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Symbol lanes: lane 0 at the south end, the same order in and out
proc check_lanes {block} {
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
}

# Scan chains: every scan flop in one chain on one clock, no synchronizer
# flop in any, the core chains balanced within the tolerance
proc check_chains {block chain_tolerance} {
  global scan_chains_core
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

  # Every scan flop in one chain, every other flop a synchronizer or one
  # that the release's settings keep out of the chains by name
  set kept_out [expr {[info exists ::unscanned_flops] ? $::unscanned_flops : {}}]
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
    } elseif {[matches_any $name $sync_flops] || [matches_any $name $kept_out]} {
      incr plain_flops
    } else {
      lappend unscanned "$name ([$master getName])"
    }
  }
  figure "scan flops, flops kept out" "$scan_flops, $plain_flops"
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
}

# Layers
# Signals and clocks route no higher than the specification's top layer,
# and the two layers above it carry only the supplies
proc check_layers {block def} {
  global signal_layers clock_layers
  puts "Layers"
  set tech [[ord::get_db] getTech]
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
  set handle [open $def]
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
}
