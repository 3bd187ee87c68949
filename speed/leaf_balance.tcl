# Balance of the clk leaves on the global routes

source speed/settings.tcl
load_stage 9_global_route 1 both
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The routes' estimate comes before the constraints, so that the port
# budgets count from the registers' mean arrival on it
estimate_parasitics -global_routing
read_sdc $func_sdc

# The tree's leaf sizes with the ones between them, for steps of a few ps
set balance_leaf_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set balance_offsets {-2 -1 0 1 2}
set route_rounds 3
set change_weight 0.3
set size_weight 0.1

# Worst slack of a kind at one corner, over all path groups
proc worst_slack {delay scene} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 3
  }
  set worst ""
  foreach line [split $text \n] {
    if {[regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  return $worst
}

# Tree below the leaf drivers
# A leaf driver is a clock gate or a stand-in, and its leaves are the
# buffers behind it that drive registers. A leaf's parent is the cell that
# drives its input: the leaf driver, or a buffer between.
proc is_gate {inst} {
  return [string match ICG* [[$inst getMaster] getName]]
}
proc input_term {inst} {
  return [$inst findITerm [expr {[is_gate $inst] ? "CLK" : "A"}]]
}
proc output_net {inst} {
  return [[$inst findITerm [expr {[is_gate $inst] ? "GCLK" : "Y"}]] getNet]
}
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}
set drivers {}
foreach inst [$block getInsts] {
  if {[is_gate $inst] || [string match clock_standin_* [$inst getName]]} {
    lappend drivers $inst
  }
}
set leaves [dict create]
set leaf_pins [dict create]
set driver_parents [dict create]
set parent_leaves [dict create]
foreach driver $drivers {
  set front [list [output_net $driver]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match BUF* [[$sink getMaster] getName]] && ![string match memory_clock_* [$sink getName]]} {
          lappend next [[$sink findITerm Y] getNet]
          continue
        }
        set leaf [net_driver $net]
        if {$leaf eq $driver} {
          error "[$sink getName] hangs on [$driver getName] without a leaf buffer"
        }
        set name [$leaf getName]
        if {![dict exists $leaves $name]} {
          set parent [[net_driver [[$leaf findITerm A] getNet]] getName]
          dict set leaves $name [$driver getName]
          if {![dict exists $parent_leaves $parent]} {
            dict lappend driver_parents [$driver getName] $parent
          }
          dict lappend parent_leaves $parent $name
        }
        dict lappend leaf_pins $name "[$sink getName]/[[$iterm getMTerm] getName]"
      }
    }
    set front $next
  }
}
puts "Leaves: [dict size $leaves] buffers behind [llength $drivers] gates and stand-ins,\
  [llength [concat {*}[dict values $leaf_pins]]] registers"

# Each leaf's registers by their clock pins' late arrival at SS, as the
# own measure of skew times them: mean, earliest, latest, and the arrival
# at the leaf's input
proc leaf_arrivals {} {
  set result [dict create]
  dict for {name pins} $::leaf_pins {
    set times [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    dict set result $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [get_property [get_pins $name/A] arrival_max_rise]]
  }
  return $result
}
proc report_leaves {title} {
  set arrivals [leaf_arrivals]
  set low [tcl::mathfunc::min {*}[lmap {name values} $arrivals { lindex $values 1 }]]
  set high [tcl::mathfunc::max {*}[lmap {name values} $arrivals { lindex $values 2 }]]
  set sum 0.0
  set count 0
  dict for {name pins} $::leaf_pins {
    set sum [expr {$sum + [llength $pins] * [lindex [dict get $arrivals $name] 0]}]
    incr count [llength $pins]
  }
  puts [format "%s: registers %.1f / %.1f / %.1f ps, skew %.1f ps" $title $low [expr {$sum / $count}] $high \
    [expr {$high - $low}]]
  return [expr {$high - $low}]
}

set setup_before [worst_slack max slow]
set hold_before [worst_slack min fast]
puts [format "Before: setup at SS %.1f ps, hold at FF %.1f ps" $setup_before $hold_before]
set skew_before [report_leaves "Before, on the global routes"]

# Sizes
# Every gate and stand-in may take any of its sizes and every leaf a size
# on either side of its own. A leaf's input loads its parent, so a larger
# leaf makes its siblings later, which the tries below measure.
proc driver_sizes {inst} {
  return [expr {[is_gate $inst] ? $::gate_sizes : $::standin_sizes}]
}
proc leaf_size {name offset} {
  set index [expr {max(0, min([llength $::balance_leaf_sizes] - 1, [dict get $::leaf_start $name] + $offset))}]
  return [lindex $::balance_leaf_sizes $index]
}
proc nearest_size {master} {
  set index [lsearch $::balance_leaf_sizes $master]
  if {$index >= 0} {
    return $index
  }
  regexp {x(\d+)} $master -> strength
  set best 0
  foreach size $::balance_leaf_sizes {
    regexp {x(\d+)} $size -> other
    if {$other <= $strength} {
      set best [lsearch $::balance_leaf_sizes $size]
    }
  }
  return $best
}
set input_caps [dict create]
foreach master $balance_leaf_sizes {
  set pin [get_lib_pins -of_objects [lindex [get_lib_cells $master] 0] -filter "direction==input"]
  dict set input_caps $master [get_property [lindex $pin 0] capacitance]
}
proc pad_at {inst} {
  set pad [net_driver [[input_term $inst] getNet]]
  if {$pad ne "" && [string match clock_*pad_* [$pad getName]]} {
    return $pad
  }
  return ""
}
proc tree_masters {} {
  set masters [dict create]
  foreach driver $::drivers {
    dict set masters [$driver getName] [[$driver getMaster] getName]
  }
  foreach name [dict keys $::leaves] {
    dict set masters $name [[[$::block findInst $name] getMaster] getName]
  }
  return $masters
}
proc set_masters {masters} {
  dict for {name master} $masters {
    set inst [$::block findInst $name]
    if {[[$inst getMaster] getName] ne $master} {
      $inst swapMaster [$::db findMaster $master]
    }
  }
}

# Every driver size with every leaf offset, all at once, each timed on the
# routes; for each leaf by driver step a list of offset, size, and the
# registers' mean, earliest and latest and the input's arrival
proc try_sizes {} {
  set kept [tree_masters]
  set tried [dict create]
  for {set step 0} {$step < [llength $::gate_sizes]} {incr step} {
    foreach offset $::balance_offsets {
      foreach driver $::drivers {
        $driver swapMaster [$::db findMaster [lindex [driver_sizes $driver] $step]]
      }
      dict for {name driver} $::leaves {
        [$::block findInst $name] swapMaster [$::db findMaster [leaf_size $name $offset]]
      }
      estimate_parasitics -global_routing
      dict for {name values} [leaf_arrivals] {
        dict lappend tried $name $step [list $offset [leaf_size $name $offset] {*}$values]
      }
    }
  }
  set_masters $kept
  estimate_parasitics -global_routing
  set result [dict create]
  dict for {name pairs} $tried {
    foreach {step values} $pairs {
      dict lappend result $name $step $values
    }
  }
  dict for {name pairs} $result {
    set steps [dict create]
    foreach {step values} $pairs {
      dict lappend steps $step $values
    }
    dict set result $name $steps
  }
  return $result
}

# Load of each parent
# The tries give, for each parent and step, how its leaves' input arrival
# moves with the leaves' input capacitance (ps per fF). A mix of leaf sizes
# is then timed as its input arrival at that load plus each leaf's own
# delay to its registers.
proc fit_loads {tried} {
  set model [dict create]
  dict for {parent names} $::parent_leaves {
    for {set step 0} {$step < [llength $::gate_sizes]} {incr step} {
      set loads {}
      foreach index [lsearch -all $::balance_offsets *] {
        set load 0.0
        foreach name $names {
          set master [lindex [dict get $tried $name $step] $index 1]
          set load [expr {$load + [dict get $::input_caps $master]}]
        }
        lappend loads $load
      }
      set mean_load [expr {[tcl::mathop::+ {*}$loads] / [llength $loads]}]
      set moment 0.0
      set spread 0.0
      set bases [dict create]
      foreach name $names {
        set inputs [lmap choice [dict get $tried $name $step] { lindex $choice 5 }]
        set mean_input [expr {[tcl::mathop::+ {*}$inputs] / [llength $inputs]}]
        dict set bases $name $mean_input
        foreach load $loads input $inputs {
          set moment [expr {$moment + ($load - $mean_load) * ($input - $mean_input)}]
          set spread [expr {$spread + ($load - $mean_load) ** 2}]
        }
      }
      set slope [expr {$spread > 1e-6 ? $moment / $spread : 0.0}]
      dict set model $parent $step [list $slope $mean_load $bases]
    }
  }
  return $model
}

# Registers' earliest and latest behind each leaf of a parent, for a mix of
# tries (indices into the leaf's list) at one step
proc parent_times {parent step picks tried model} {
  lassign [dict get $model $parent $step] slope mean_load bases
  set names [dict get $::parent_leaves $parent]
  set load 0.0
  foreach name $names pick $picks {
    set load [expr {$load + [dict get $::input_caps [lindex [dict get $tried $name $step] $pick 1]]}]
  }
  set times {}
  foreach name $names pick $picks {
    lassign [lindex [dict get $tried $name $step] $pick] offset master mean low high input
    set arrival [expr {[dict get $bases $name] + $slope * ($load - $mean_load)}]
    lappend times [expr {$arrival + $low - $input}] [expr {$arrival + $high - $input}]
  }
  return $times
}
proc pick_cost {picks} {
  set cost 0.0
  foreach pick $picks {
    set offset [lindex $::balance_offsets $pick]
    set cost [expr {$cost + ($offset != 0 ? $::change_weight : 0) + $::size_weight * $offset}]
  }
  return $cost
}
proc miss_of {times shift aim} {
  set worst 0.0
  foreach time $times {
    set worst [expr {max($worst, abs($time + $shift - $aim))}]
  }
  return $worst
}

# The leaves of a parent start from the best common offset and then take
# their own, one leaf at a time, in a few passes
proc parent_choice {parent step shift aim tried model} {
  set count [llength [dict get $::parent_leaves $parent]]
  set best ""
  foreach index [lsearch -all $::balance_offsets *] {
    set picks [lrepeat $count $index]
    set miss [miss_of [parent_times $parent $step $picks $tried $model] $shift $aim]
    set cost [expr {$miss + 0.1 * [pick_cost $picks]}]
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $miss $picks]
    }
  }
  for {set pass 0} {$pass < 3 && $count > 1} {incr pass} {
    set picks [lindex $best 2]
    for {set position 0} {$position < $count} {incr position} {
      foreach index [lsearch -all $::balance_offsets *] {
        set trial [lreplace $picks $position $position $index]
        set miss [miss_of [parent_times $parent $step $trial $tried $model] $shift $aim]
        set cost [expr {$miss + 0.1 * [pick_cost $trial]}]
        if {$cost < [lindex $best 0]} {
          set best [list $cost $miss $trial]
          set picks $trial
        }
      }
    }
  }
  return $best
}

# The best step, delay cell and leaf sizes of a driver for an aim
proc driver_choice {driver aim moves tried model} {
  set current [lsearch [driver_sizes $driver] [[$driver getMaster] getName]]
  set best ""
  for {set step 0} {$step < [llength $::gate_sizes]} {incr step} {
    foreach move $moves {
      lassign $move what shift penalty
      set worst 0.0
      set cost [expr {$penalty + ($step != $current ? $::change_weight : 0) + $::size_weight * $step}]
      set picks [dict create]
      foreach parent [dict get $::driver_parents [$driver getName]] {
        lassign [parent_choice $parent $step $shift $aim $tried $model] parent_cost miss parent_picks
        set worst [expr {max($worst, $miss)}]
        set cost [expr {$cost + $parent_cost - $miss}]
        dict set picks $parent $parent_picks
      }
      set cost [expr {$cost + $worst}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $worst $step $what $picks]
      }
    }
  }
  return $best
}

# Delay cells, which the tree's balance priced by a table of their delays:
# one more at a driver's input, or its last one taken out
proc pad_moves {driver} {
  set moves {}
  foreach {cell delay} $::pad_delays {
    lappend moves [list $cell $delay $::pad_penalty]
  }
  set pad [pad_at $driver]
  if {$pad ne "" && [dict exists $::pad_delays [[$pad getMaster] getName]]} {
    lappend moves [list remove [expr {-[dict get $::pad_delays [[$pad getMaster] getName]]}] $::pad_penalty]
  }
  return $moves
}

# Rough reach of a driver at an aim, with common offsets only, which the
# tries time exactly
proc driver_reach {driver aim shifts tried} {
  set best ""
  for {set step 0} {$step < [llength $::gate_sizes]} {incr step} {
    foreach index [lsearch -all $::balance_offsets *] {
      set low ""
      set high ""
      foreach parent [dict get $::driver_parents [$driver getName]] {
        foreach name [dict get $::parent_leaves $parent] {
          lassign [lindex [dict get $tried $name $step] $index] offset master mean leaf_low leaf_high
          set low [expr {$low eq "" ? $leaf_low : min($low, $leaf_low)}]
          set high [expr {$high eq "" ? $leaf_high : max($high, $leaf_high)}]
        }
      }
      foreach shift $shifts {
        set miss [expr {max($high + $shift - $aim, $aim - $low - $shift)}]
        if {$best eq "" || $miss < $best} {
          set best $miss
        }
      }
    }
  }
  return $best
}

# Rounds
# Each round tries the sizes on the present routes, chooses, and routes
# the touched nets anew; delay cells go in the first round only, where
# sizes alone leave a group beyond balance_tolerance. The best round's
# sizes are kept.
set pad_index 0
set pads_added 0
set pads_removed 0
set before_masters [tree_masters]
set best_masters $before_masters
set best_skew $skew_before
for {set round 1} {$round <= $route_rounds} {incr round} {
  set leaf_start [dict create]
  dict for {name driver} $leaves {
    dict set leaf_start $name [nearest_size [[[$block findInst $name] getMaster] getName]]
  }
  set tried [try_sizes]
  set model [fit_loads $tried]

  # The aim is the time that all groups come nearest to at once; of aims
  # as good within a quarter ps, the one nearest the registers' mean, which
  # keeps the data paths' timing
  set means [lmap {name values} [leaf_arrivals] { lindex $values 0 }]
  set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
  set shifts [dict create]
  foreach driver $drivers {
    set list {0.0}
    if {$round == 1 && [driver_reach $driver $mean {0.0} $tried] > $balance_tolerance} {
      foreach move [pad_moves $driver] {
        lappend list [lindex $move 1]
      }
    }
    dict set shifts [$driver getName] $list
  }
  set best ""
  for {set aim [expr {$mean - 8.0}]} {$aim <= $mean + 8.0} {set aim [expr {$aim + 0.25}]} {
    set worst 0.0
    foreach driver $drivers {
      set worst [expr {max($worst, [driver_reach $driver $aim [dict get $shifts [$driver getName]] $tried])}]
    }
    if {$best eq "" || $worst < [lindex $best 0] - 0.25 || \
      ($worst < [lindex $best 0] + 0.25 && abs($aim - $mean) < [lindex $best 1])} {
      set best [list $worst [expr {abs($aim - $mean)}] $aim]
    }
  }
  lassign $best reach distance aim

  set choices [dict create]
  set planned 0.0
  foreach driver $drivers {
    set moves [list {none 0.0 0.0}]
    if {[llength [dict get $shifts [$driver getName]]] > 1} {
      lappend moves {*}[pad_moves $driver]
    }
    set choice [driver_choice $driver $aim $moves $tried $model]
    dict set choices [$driver getName] $choice
    set planned [expr {max($planned, [lindex $choice 1])}]
  }
  puts [format "Round %d: aim %.1f ps, every group within %.1f ps with common leaf sizes, %.1f ps planned" \
    $round $aim $reach $planned]

  global_route -start_incremental
  unset_dont_use $pad_cells
  set resized 0
  foreach driver $drivers {
    lassign [dict get $choices [$driver getName]] cost worst step what picks
    set master [lindex [driver_sizes $driver] $step]
    if {$master ne [[$driver getMaster] getName]} {
      $driver swapMaster [$db findMaster $master]
      incr resized
    }
    dict for {parent indices} $picks {
      foreach name [dict get $parent_leaves $parent] index $indices {
        set master [lindex [dict get $tried $name $step] $index 1]
        set leaf [$block findInst $name]
        if {$master ne [[$leaf getMaster] getName]} {
          $leaf swapMaster [$db findMaster $master]
          incr resized
        }
      }
    }
    if {$what eq "remove"} {
      remove_buffers [[pad_at $driver] getName]
      incr pads_removed
    } elseif {$what ne "none"} {
      lassign [[input_term $driver] getAvgXY] found x y
      insert_buffer -buffer_cell $what -load_pins [get_pins [$driver getName]/[[[input_term $driver] getMTerm] getName]] \
        -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
        -buffer_name clock_route_pad_$pad_index -net_name clock_route_pad_net_$pad_index
      incr pad_index
      incr pads_added
    }
  }
  set_dont_use $pad_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set skew [report_leaves "Round $round: $resized cells resized"]
  if {$skew < $best_skew} {
    set best_skew $skew
    set best_masters [tree_masters]
  }
}

# A last round that did worse than an earlier one gives way to it
if {$skew > $best_skew} {
  global_route -start_incremental
  set_masters $best_masters
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  report_leaves "Sizes of the best round"
}
set changed 0
dict for {name master} [tree_masters] {
  if {![dict exists $before_masters $name] || [dict get $before_masters $name] ne $master} {
    incr changed
  }
}
puts "Balance: $changed cells of the tree resized, $pads_added delay cells added, $pads_removed taken out"

# Timing after the balance
# A balance that cost setup or hold is repaired on the routes, with the
# tree's cells kept as the balance left them.
read_sdc $func_sdc
set setup_after [worst_slack max slow]
set hold_after [worst_slack min fast]
puts [format "After the balance: setup at SS %.1f ps, hold at FF %.1f ps" $setup_after $hold_after]
if {$setup_after < $setup_before || $hold_after < $hold_before} {
  set tree {}
  foreach driver $drivers {
    lappend tree $driver
    set pad [pad_at $driver]
    if {$pad ne ""} {
      lappend tree $pad
    }
  }
  foreach name [dict keys $leaves] {
    lappend tree [$block findInst $name]
  }
  foreach inst $tree {
    $inst setDoNotTouch 1
  }
  global_route -start_incremental
  if {$setup_after < $setup_before} {
    repair_timing -setup -setup_margin $setup_before
  }
  unset_dont_use $hold_cells
  repair_timing -hold -hold_margin [expr {max($hold_margin, $hold_before)}]
  read_sdc $shift_sdc
  repair_timing -hold -hold_margin $hold_margin
  read_sdc $func_sdc
  set_dont_use $hold_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  foreach inst $tree {
    $inst setDoNotTouch 0
  }
  estimate_parasitics -global_routing
  read_sdc $func_sdc
  set setup_after [worst_slack max slow]
  set hold_after [worst_slack min fast]
  puts [format "After repair: setup at SS %.1f ps, hold at FF %.1f ps" $setup_after $hold_after]
}

set skew_after [report_leaves "After, on the global routes"]
puts [format "Skew on the global routes: %.1f ps before, %.1f ps after" $skew_before $skew_after]
puts [format "Setup at SS: %.1f ps before, %.1f ps after; hold at FF: %.1f ps before, %.1f ps after" \
  $setup_before $setup_after $hold_before $hold_after]

source flow/report.tcl
report_stage 9_leaf_balance
save_stage 9_leaf_balance
