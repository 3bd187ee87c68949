# Balance of the clk leaves on the global routes

source short/settings.tcl
load_stage 9_global_route 1 both
set ::clock_tree_built 1
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# The plain estimate reads the clock 6 to 9 ps late against the extracted
# wires, and up to 15 ps behind weak gates with long leaf wires, which
# would unbalance the leaves again. The estimate takes the extraction's
# rules instead, from the router's hooks.
if {[info exists ::env(EXTRACTION_HOOKS)]} {
  source $::env(EXTRACTION_HOOKS)
}
if {[info commands estimate_by_extraction_rules] eq ""} {
  error "estimate_by_extraction_rules is not defined: the router's hooks (EXTRACTION_HOOKS) were not read"
}
estimate_by_extraction_rules

# The routes' estimate comes before the constraints, so that the port
# budgets count from the registers' mean arrival on it
estimate_parasitics -global_routing
read_sdc $func_sdc

# The tree's leaf sizes with the ones between them, for steps of a few ps
set balance_leaf_sizes {BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L
  BUFx8_ASAP7_75t_L BUFx10_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
# One size either way: two sizes of a gate at once came out nearly twice
# as far as tried on 1.6's second layout (6 ps early for 3 ps)
set balance_offsets {-1 1}
set route_rounds 4
set pad_rounds 2
set balance_window 5.0
set change_weight 0.3
set size_weight 0.1

# Slews beyond these (ps) are priced at slew_weight ps of skew per ps: at
# a leaf's input, where a slow edge reads later on the estimate than on the
# extracted wires, and at the registers
set leaf_slew 80
set register_slew 45
set slew_weight 0.05

# Paths within timing_reach ps of the setup floor, or of the worst hold
# slack before, bound the moves, and a move past such a bound costs
# timing_weight ps a ps. The floor is the worst setup slack before, or
# setup_allowed (ps on this estimate) where that is lower. The setup goal
# is +20 ps, and the estimate read 3.9 ps below the extraction on release
# 1.4's layout, so the floor sits at the goal itself and the extraction's
# gap is the margin.
set setup_allowed 20
set timing_weight 2.0
set timing_reach 20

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
set register_leaf [dict create]
dict for {name pins} $leaf_pins {
  foreach pin $pins {
    dict set register_leaf [get_full_name [get_cells -of_objects [get_pins $pin]]] $name
  }
}

# Each leaf's registers by their clock pins' late arrival at SS, as the
# own measure of skew times them: mean, earliest, latest, and the slews at
# the leaf's input and its registers
proc leaf_arrivals {} {
  set result [dict create]
  dict for {name pins} $::leaf_pins {
    set times [lmap pin $pins { get_property [get_pins $pin] arrival_max_rise }]
    dict set result $name [list [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] \
      [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
      [get_property [get_pins $name/A] slew_max] \
      [tcl::mathfunc::max {*}[lmap pin $pins { get_property [get_pins $pin] slew_max }]]]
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
set setup_floor [expr {min($setup_before, $setup_allowed)}]
puts [format "Before: setup at SS %.1f ps, hold at FF %.1f ps" $setup_before $hold_before]
set skew_before [report_leaves "Before, on the global routes"]

# Sizes
# Every gate and stand-in may take a size or two on either side of its
# own, and so may every leaf. A leaf's input loads its parent, so a larger
# leaf also makes its siblings later.
proc driver_sizes {inst} {
  return [expr {[is_gate $inst] ? $::gate_sizes : $::standin_sizes}]
}
proc moved_size {inst sizes offset} {
  set master [[$inst getMaster] getName]
  set index [lsearch $sizes $master]
  if {$index < 0} {
    regexp {x(\d+)} $master -> strength
    set index 0
    foreach size $sizes {
      regexp {x(\d+)} $size -> other
      if {$other <= $strength} {
        set index [lsearch $sizes $size]
      }
    }
  }
  set index [expr {$index + $offset}]
  if {$index < 0 || $index >= [llength $sizes]} {
    return ""
  }
  return [lindex $sizes $index]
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

# Tries
# On the present routes, every driver one and two sizes up and down, all
# at once, and then each leaf likewise, the first leaf of every parent at
# once, then the second, and so on. Each try is timed against the present
# sizes: a driver's change moves each of its leaves, a leaf's change moves
# itself and, through the load, its siblings. Other drivers and parents
# are too far away to feel it.
proc input_slew {arrivals names} {
  return [tcl::mathfunc::max {*}[lmap name $names { lindex [dict get $arrivals $name] 3 }]]
}
proc try_sizes {base} {
  set kept [tree_masters]
  set tried [dict create driver {} own {} sibling {}]
  # Every driver is tried at once, which also changes the load on the
  # branch nets above them, so each try's shift at the driver's own input
  # is taken off: alone, a driver's change barely moves its branch.
  set inputs_before [dict create]
  foreach driver $::drivers {
    dict set inputs_before [$driver getName] [get_property [get_pins [driver_input $driver]] arrival_max_rise]
  }
  foreach offset $::balance_offsets {
    set moved {}
    foreach driver $::drivers {
      set master [moved_size $driver [driver_sizes $driver] $offset]
      if {$master ne ""} {
        $driver swapMaster [$::db findMaster $master]
        lappend moved [$driver getName] $master
      }
    }
    estimate_parasitics -global_routing
    set arrivals [leaf_arrivals]
    foreach {name master} $moved {
      set input_shift [expr {[get_property [get_pins [driver_input [$::block findInst $name]]] arrival_max_rise] \
        - [dict get $inputs_before $name]}]
      foreach parent [dict get $::driver_parents $name] {
        set names [dict get $::parent_leaves $parent]
        set slew [input_slew $arrivals $names]
        foreach leaf $names {
          lassign [dict get $arrivals $leaf] mean low high input register
          dict set tried driver $leaf $offset [list $master \
            [expr {$mean - [lindex [dict get $base $leaf] 0] - $input_shift}] $slew $register]
        }
      }
    }
    set_masters $kept
  }
  set positions [tcl::mathfunc::max {*}[lmap {parent names} $::parent_leaves { llength $names }]]
  for {set position 0} {$position < $positions} {incr position} {
    foreach offset $::balance_offsets {
      set moved {}
      dict for {parent names} $::parent_leaves {
        if {$position >= [llength $names]} continue
        set leaf [$::block findInst [lindex $names $position]]
        set master [moved_size $leaf $::balance_leaf_sizes $offset]
        if {$master ne ""} {
          $leaf swapMaster [$::db findMaster $master]
          lappend moved $parent [$leaf getName] $master
        }
      }
      estimate_parasitics -global_routing
      set arrivals [leaf_arrivals]
      foreach {parent name master} $moved {
        set names [dict get $::parent_leaves $parent]
        lassign [dict get $arrivals $name] mean low high input register
        dict set tried own $name $offset [list $master [expr {$mean - [lindex [dict get $base $name] 0]}] $register]
        set shifts [lmap other $names {
          if {$other eq $name} continue
          expr {[lindex [dict get $arrivals $other] 0] - [lindex [dict get $base $other] 0]}
        }]
        set shift [expr {[llength $shifts] ? [tcl::mathop::+ {*}$shifts] / [llength $shifts] : 0.0}]
        set slew [expr {[input_slew $arrivals $names] - [input_slew $base $names]}]
        dict set tried sibling $name $offset [list $shift $slew]
      }
      set_masters $kept
    }
  }
  estimate_parasitics -global_routing
  return $tried
}

# Delay cells
# A delay cell at a driver's input moves all its registers alike, by the
# cell's delay and wire, which each kit cell is tried for at every driver
# at once. The branch buffers then drive the delay cells' smaller inputs,
# so that shift of the input is taken off. A delay cell that is there
# already can go, which takes its delay and wire away.
proc pad_at {inst} {
  set pad [net_driver [[input_term $inst] getNet]]
  if {$pad ne "" && [string match clock_*pad_* [$pad getName]]} {
    return $pad
  }
  return ""
}
proc add_pad {driver cell} {
  lassign [[input_term $driver] getAvgXY] found x y
  set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [driver_input $driver]] \
    -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
    -buffer_name clock_route_pad_$::pad_index -net_name clock_route_pad_net_$::pad_index]
  incr ::pad_index
  return $pad
}
proc driver_input {driver} {
  return "[$driver getName]/[[[input_term $driver] getMTerm] getName]"
}
proc driver_shift {driver arrivals base} {
  set shifts {}
  foreach parent [dict get $::driver_parents [$driver getName]] {
    foreach name [dict get $::parent_leaves $parent] {
      lappend shifts [expr {[lindex [dict get $arrivals $name] 0] - [lindex [dict get $base $name] 0]}]
    }
  }
  return [expr {[tcl::mathop::+ {*}$shifts] / [llength $shifts]}]
}
proc try_pads {base} {
  set inputs [dict create]
  set moves [dict create]
  foreach driver $::drivers {
    dict set inputs [$driver getName] [get_property [get_pins [driver_input $driver]] arrival_max_rise]
    set pad [pad_at $driver]
    if {$pad ne ""} {
      set before [get_property [get_pins [$pad getName]/A] arrival_max_rise]
      dict lappend moves [$driver getName] [list remove [expr {$before - [dict get $inputs [$driver getName]]}]]
    }
  }
  unset_dont_use $::pad_cells
  foreach cell $::pad_cells {
    set added [dict create]
    foreach driver $::drivers {
      lassign [[input_term $driver] getAvgXY] found x y
      set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [driver_input $driver]] \
        -location [list [expr {double($x) / $::dbu}] [expr {double($y) / $::dbu}]] \
        -buffer_name clock_route_try -net_name clock_route_try_net]
      dict set added [$driver getName] [get_name $pad]
    }
    estimate_parasitics -global_routing
    set arrivals [leaf_arrivals]
    foreach driver $::drivers {
      set pad [dict get $added [$driver getName]]
      set branch [expr {[get_property [get_pins $pad/A] arrival_max_rise] - [dict get $inputs [$driver getName]]}]
      dict lappend moves [$driver getName] [list $cell [expr {[driver_shift $driver $arrivals $base] - $branch}]]
    }
    remove_buffers {*}[dict values $added]
  }
  set_dont_use $::pad_cells
  estimate_parasitics -global_routing
  return $moves
}

# Timing room
# A leaf that comes later gives its registers' paths in more setup and
# less hold, and those out less setup and more hold. Every path within
# timing_reach ps of the setup floor or of the worst hold slack before is
# kept with its two leaves, and a leaf's room is how far it may move, with
# the other ends at their planned moves, before such a path falls below
# that floor.
# Paths between leaves of one driver are weighed with the moves that the
# choice gives both.
proc leaf_of {pin} {
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell ne "" && [dict exists $::register_leaf [get_full_name $cell]]} {
    return [dict get $::register_leaf [get_full_name $cell]]
  }
  return ""
}
proc timing_paths {} {
  set paths [dict create]
  set inner [dict create]
  foreach {delay scene kind floor} [list max slow setup $::setup_floor min fast hold $::hold_before] {
    foreach path [find_timing_paths -path_delay $delay -scenes $scene -group_path_count 20000 \
      -endpoint_path_count 4 -slack_max [expr {$floor + $::timing_reach}]] {
      set start [leaf_of [get_property $path startpoint]]
      set end [leaf_of [get_property $path endpoint]]
      if {$start eq $end} continue
      set slack [expr {[get_property $path slack] - $floor}]
      set kept paths
      if {$start ne "" && $end ne "" && [dict get $::leaves $start] eq [dict get $::leaves $end]} {
        set kept inner
      }
      if {$end ne ""} {
        dict lappend $kept $end [list $start capture $kind $slack]
      }
      if {$start ne ""} {
        dict lappend $kept $start [list $end launch $kind $slack]
      }
    }
  }
  return [list $paths $inner]
}
proc set_room {driver} {
  foreach parent [dict get $::driver_parents [$driver getName]] {
    foreach name [dict get $::parent_leaves $parent] {
      set early -1e9
      set late 1e9
      if {[dict exists $::paths $name]} {
        foreach path [dict get $::paths $name] {
          lassign $path other role kind slack
          set other_move [expr {[dict exists $::planned $other] ? [dict get $::planned $other] : 0.0}]
          if {($role eq "capture") == ($kind eq "setup")} {
            set early [expr {max($early, $other_move - $slack)}]
          } else {
            set late [expr {min($late, $other_move + $slack)}]
          }
        }
      }
      dict set ::room $name [list $early $late]
    }
  }
}

# Choice
# The registers of a leaf are timed as the present ones moved by the tries
# of their driver's size, their leaf's size and their siblings' sizes,
# added up. A driver takes the size, and each of its parents' leaves the
# sizes, that bring the registers nearest the aim: from each common offset
# the leaves take their own, one at a time in a few passes. Changes cost
# change_weight and larger sizes size_weight ps a step, so that a group
# near the aim stays as it is.
proc slew_cost {slew limit} {
  return [expr {$::slew_weight * max(0.0, $slew - $limit)}]
}
proc parent_moves {parent step delay offsets tried} {
  set names [dict get $::parent_leaves $parent]
  set common $delay
  foreach name $names offset $offsets {
    if {$offset != 0} {
      set common [expr {$common + [lindex [dict get $tried sibling $name $offset] 0]}]
    }
  }
  set moves {}
  foreach name $names offset $offsets {
    set move $common
    if {$step != 0} {
      set move [expr {$move + [lindex [dict get $tried driver $name $step] 1]}]
    }
    if {$offset != 0} {
      set move [expr {$move + [lindex [dict get $tried own $name $offset] 1] - \
        [lindex [dict get $tried sibling $name $offset] 0]}]
    }
    lappend moves $move
  }
  return $moves
}
proc parent_cost {parent step delay offsets aim base tried} {
  set names [dict get $::parent_leaves $parent]
  set slew [input_slew $base $names]
  set cost 0.0
  if {$step != 0} {
    set slew [lindex [dict get $tried driver [lindex $names 0] $step] 2]
  }
  foreach name $names offset $offsets {
    if {$offset == 0} continue
    set slew [expr {$slew + [lindex [dict get $tried sibling $name $offset] 1]}]
    set cost [expr {$cost + $::change_weight + $::size_weight * $offset}]
  }
  set worst 0.0
  set moves [parent_moves $parent $step $delay $offsets $tried]
  set moved [dict create {*}[concat {*}[lmap name $names move $moves { list $name $move }]]]
  foreach name $names move $moves {
    if {![dict exists $::inner $name]} continue
    foreach path [dict get $::inner $name] {
      lassign $path other role kind slack
      if {![dict exists $moved $other]} continue
      set other_move [dict get $moved $other]
      if {($role eq "capture") == ($kind eq "setup")} {
        set miss [expr {$other_move - $slack - $move}]
      } else {
        set miss [expr {$move - $other_move - $slack}]
      }
      set cost [expr {$cost + $::timing_weight * max(0.0, $miss)}]
    }
  }
  foreach name $names offset $offsets move $moves {
    lassign [dict get $base $name] mean low high input register
    if {$step != 0} {
      set register [lindex [dict get $tried driver $name $step] 3]
    }
    if {$offset != 0} {
      set register [lindex [dict get $tried own $name $offset] 2]
    }
    set worst [expr {max($worst, $high + $move - $aim, $aim - $low - $move)}]
    lassign [dict get $::room $name] early late
    set cost [expr {$cost + [slew_cost $register $::register_slew] + \
      $::timing_weight * max(0.0, $early - $move, $move - $late)}]
  }
  return [list [expr {$worst + $cost + [slew_cost $slew $::leaf_slew]}] $worst]
}
proc leaf_offsets {name tried} {
  set offsets {0}
  foreach offset $::balance_offsets {
    if {[dict exists $tried own $name $offset]} {
      lappend offsets $offset
    }
  }
  return $offsets
}
proc parent_choice {parent step delay aim base tried} {
  set names [dict get $::parent_leaves $parent]
  set best ""
  foreach start [concat 0 $::balance_offsets] {
    set offsets [lmap name $names {
      expr {$start in [leaf_offsets $name $tried] ? $start : 0}
    }]
    lassign [parent_cost $parent $step $delay $offsets $aim $base $tried] cost worst
    for {set pass 0} {$pass < 3} {incr pass} {
      set better 0
      for {set position 0} {$position < [llength $names]} {incr position} {
        foreach offset [leaf_offsets [lindex $names $position] $tried] {
          set trial [lreplace $offsets $position $position $offset]
          lassign [parent_cost $parent $step $delay $trial $aim $base $tried] trial_cost trial_worst
          if {$trial_cost < $cost - 1e-6} {
            set offsets $trial
            set cost $trial_cost
            set worst $trial_worst
            set better 1
          }
        }
      }
      if {!$better} break
    }
    if {$best eq "" || $cost < [lindex $best 0]} {
      set best [list $cost $worst $offsets]
    }
  }
  return $best
}
proc driver_choice {driver aim base tried moves} {
  set name [$driver getName]
  set first [lindex [dict get $::parent_leaves [lindex [dict get $::driver_parents $name] 0]] 0]
  set best ""
  foreach step [concat 0 $::balance_offsets] {
    if {$step != 0 && ![dict exists $tried driver $first $step]} continue
    foreach move [concat {{none 0.0}} $moves] {
      lassign $move what shift

      # A delay cell drives the gate's input, so a new size of the gate
      # behind it does not add to the cell's own shift as tried: on 1.6's
      # second layout a delay cell with the gate two sizes up came out
      # 14 ps late
      if {$step != 0 && $what ni {none remove}} continue
      set cost [expr {$step != 0 ? $::change_weight + $::size_weight * $step : 0.0}]
      if {$what ne "none"} {
        set cost [expr {$cost + ($what eq "remove" ? $::change_weight : $::pad_penalty)}]
      }
      set worst 0.0
      set picks [dict create]
      foreach parent [dict get $::driver_parents $name] {
        lassign [parent_choice $parent $step $shift $aim $base $tried] parent_cost parent_worst offsets
        set cost [expr {$cost + $parent_cost - $parent_worst}]
        set worst [expr {max($worst, $parent_worst)}]
        dict set picks $parent $offsets
      }
      set cost [expr {$cost + $worst}]
      if {$best eq "" || $cost < [lindex $best 0]} {
        set best [list $cost $worst $step $what $picks]
      }
    }
  }
  return $best
}

# Rough reach of a driver at an aim, for the choice of the aim: its leaves
# each at their nearest size, the siblings' pull and the timing left out
proc driver_reach {driver aim base tried moves} {
  set name [$driver getName]
  set first [lindex [dict get $::parent_leaves [lindex [dict get $::driver_parents $name] 0]] 0]
  set best ""
  foreach step [concat 0 $::balance_offsets] {
    if {$step != 0 && ![dict exists $tried driver $first $step]} continue
    foreach move [concat {{none 0.0}} $moves] {
      set pad [lindex $move 1]
      set worst 0.0
      foreach parent [dict get $::driver_parents $name] {
        foreach leaf [dict get $::parent_leaves $parent] {
          lassign [dict get $base $leaf] mean low high
          set move [expr {$pad + ($step != 0 ? [lindex [dict get $tried driver $leaf $step] 1] : 0.0)}]
          set nearest ""
          foreach offset [leaf_offsets $leaf $tried] {
            set shift [expr {$move + ($offset != 0 ? [lindex [dict get $tried own $leaf $offset] 1] : 0.0)}]
            set miss [expr {max($high + $shift - $aim, $aim - $low - $shift)}]
            if {$nearest eq "" || $miss < $nearest} {
              set nearest $miss
            }
          }
          set worst [expr {max($worst, $nearest)}]
        }
      }
      if {$best eq "" || $worst < $best} {
        set best $worst
      }
    }
  }
  return $best
}

# Delay-cell moves open to a driver in this round
proc moves_of {driver pad_moves} {
  if {[dict exists $pad_moves [$driver getName]]} {
    return [dict get $pad_moves [$driver getName]]
  }
  return {}
}

# Rounds
# Each round tries the sizes on the present routes, chooses, and routes
# the touched nets anew, and the next one starts from what the new routes
# give. Delay cells go in or out in the first pad_rounds rounds only. A
# round that ends with no less skew than the best one since, or with setup
# below the floor, gives way to that best one: its sizes are set back, the
# delay cells that it added come out and those that it took out go back.
# On 1.6's first two layouts a round that was kept whatever it gave took
# the skew on the routes from 13.4 to 16.6 ps and from 14.0 to 18.9 ps.
set pad_index 0
set pad_log [dict create]
set pads_added 0
set pads_removed 0
set before_masters [tree_masters]
set before_arrivals [leaf_arrivals]
set best_masters $before_masters
set means [lmap {name values} [leaf_arrivals] { lindex $values 0 }]
set mean [expr {[tcl::mathop::+ {*}$means] / [llength $means]}]
set best_skew $skew_before
set skew $skew_before
for {set round 1} {$round <= $route_rounds} {incr round} {
  set base [leaf_arrivals]
  lassign [timing_paths] paths inner
  set tried [try_sizes $base]
  set pad_moves [dict create]
  if {$round <= $pad_rounds} {
    set pad_moves [try_pads $base]
  }

  # The aim is the time that all groups come nearest to at once; of aims
  # as good within a quarter ps, the one nearest the registers' mean before
  # the balance, which keeps the data paths' timing and the insertion
  set best ""
  for {set aim [expr {$mean - 8.0}]} {$aim <= $mean + 8.0} {set aim [expr {$aim + 0.5}]} {
    set worst 0.0
    foreach driver $drivers {
      set worst [expr {max($worst, [driver_reach $driver $aim $base $tried [moves_of $driver $pad_moves]])}]
    }
    if {$best eq "" || $worst < [lindex $best 0] - 0.25 || \
      ($worst < [lindex $best 0] + 0.25 && abs($aim - $mean) < [lindex $best 1])} {
      set best [list $worst [expr {abs($aim - $mean)}] $aim]
    }
  }
  lassign $best reach distance aim

  # Two passes over the drivers, the second with every other end's move
  # from the first
  set planned [dict create]
  set room [dict create]
  for {set pass 0} {$pass < 2} {incr pass} {
    set choices [dict create]
    set reached 0.0
    foreach driver $drivers {
      set_room $driver
      set choice [driver_choice $driver $aim $base $tried [moves_of $driver $pad_moves]]
      dict set choices [$driver getName] $choice
      set reached [expr {max($reached, [lindex $choice 1])}]
      lassign $choice cost worst step what picks
      set shift 0.0
      foreach move [moves_of $driver $pad_moves] {
        if {[lindex $move 0] eq $what} {
          set shift [lindex $move 1]
        }
      }
      dict for {parent offsets} $picks {
        foreach name [dict get $parent_leaves $parent] move [parent_moves $parent $step $shift $offsets $tried] {
          dict set planned $name $move
        }
      }
    }
  }
  puts [format "Round %d: aim %.1f ps, every leaf within %.1f ps on its own, the groups within %.1f ps" \
    $round $aim $reach $reached]

  # Only the groups whose registers reach beyond the window about the aim
  # change. Each change is legalized and its nets are routed anew, which
  # moves the neighbours' wires by more than most of the steps are worth.
  set touched 0
  foreach driver $drivers {
    set low ""
    set high ""
    foreach parent [dict get $driver_parents [$driver getName]] {
      foreach name [dict get $parent_leaves $parent] {
        lassign [dict get $base $name] leaf_mean leaf_low leaf_high
        set low [expr {$low eq "" ? $leaf_low : min($low, $leaf_low)}]
        set high [expr {$high eq "" ? $leaf_high : max($high, $leaf_high)}]
      }
    }
    if {$low >= $aim - $balance_window && $high <= $aim + $balance_window} {
      dict set choices [$driver getName] [list 0.0 0.0 0 none [dict create]]
    } else {
      incr touched
    }
  }
  puts [format "Round %d: %d of %d groups reach beyond %.1f ps of the aim" $round $touched [llength $drivers] \
    $balance_window]

  global_route -start_incremental
  unset_dont_use $pad_cells
  set resized 0
  set round_added {}
  set round_removed {}
  set round_drivers [dict create]
  foreach driver $drivers {
    lassign [dict get $choices [$driver getName]] cost worst step what picks
    if {$step != 0} {
      set leaf [lindex [dict get $parent_leaves [lindex [dict get $driver_parents [$driver getName]] 0]] 0]
      $driver swapMaster [$db findMaster [lindex [dict get $tried driver $leaf $step] 0]]
      incr resized
    }
    dict for {parent offsets} $picks {
      foreach name [dict get $parent_leaves $parent] offset $offsets {
        if {$offset == 0} continue
        [$block findInst $name] swapMaster [$db findMaster [lindex [dict get $tried own $name $offset] 0]]
        incr resized
      }
    }
    if {$what eq "remove"} {
      set pad [pad_at $driver]
      lappend round_removed [list [$driver getName] [[$pad getMaster] getName] [$pad getName]]
      remove_buffers [$pad getName]
      incr pads_removed
    } elseif {$what ne "none"} {
      set pad [get_name [add_pad $driver $what]]
      lappend round_added $pad
      dict set round_drivers $pad [$driver getName]
      incr pads_added
    }
  }
  set_dont_use $pad_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
  set skew [report_leaves "Round $round: $resized cells resized"]
  if {[info exists ::env(BALANCE_TRACE)]} {
    set after [leaf_arrivals]
    set moved {}
    dict for {name values} $after {
      lappend moved [list [expr {[lindex $values 2] - [lindex [dict get $base $name] 2]}] $name \
        [dict get $leaves $name] [lrange [dict get $choices [dict get $leaves $name]] 2 3]]
    }
    foreach entry [lrange [lsort -real -decreasing -index 0 $moved] 0 7] {
      puts [format "Trace: latest register of %s moved %+.1f ps (driver %s, step and delay cell %s)" \
        [lindex $entry 1] [lindex $entry 0] [lindex $entry 2] [lindex $entry 3]]
    }
    set early {}
    dict for {name values} $after {
      lappend early [list [lindex $values 1] $name [expr {[lindex $values 1] - [lindex [dict get $base $name] 1]}] \
        [dict get $leaves $name] [lrange [dict get $choices [dict get $leaves $name]] 2 3]]
    }
    foreach entry [lrange [lsort -real -increasing -index 0 $early] 0 5] {
      puts [format "Trace: earliest register %.1f ps of %s moved %+.1f ps (driver %s, step and delay cell %s)" \
        {*}$entry]
    }
  }
  read_sdc $func_sdc
  set setup [worst_slack max slow]
  puts [format "Round %d: setup at SS %.1f ps, hold at FF %.1f ps" $round $setup [worst_slack min fast]]
  set better [expr {$skew < $best_skew && $setup >= $setup_floor}]
  if {$better} {
    set best_skew $skew
    set best_masters [tree_masters]
    foreach entry $round_removed {
      dict lappend pad_log [lindex $entry 0] [list removed [lindex $entry 1]]
    }
    foreach pad $round_added {
      dict lappend pad_log [dict get $round_drivers $pad] [list added $pad]
    }
  } else {
    global_route -start_incremental
    if {[llength $round_added]} {
      remove_buffers {*}$round_added
      incr pads_added -[llength $round_added]
    }
    unset_dont_use $pad_cells
    foreach entry $round_removed {
      lassign $entry name master old
      set new [get_name [add_pad [$block findInst $name] $master]]
      incr pads_removed -1
      if {[dict exists $pad_log $name]} {
        dict set pad_log $name [lmap action [dict get $pad_log $name] {
          expr {$action eq [list added $old] ? [list added $new] : $action}
        }]
      }
    }
    set_dont_use $pad_cells
    set_masters $best_masters
    detailed_placement
    check_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
    set skew [report_leaves "Round $round given way to the best one"]
  }
}

set resized [dict create]
dict for {name master} [tree_masters] {
  if {[dict get $before_masters $name] ne $master} {
    dict incr resized [expr {[dict exists $leaves $name] ? "leaves" : "drivers"}]
  }
}
puts "Balance: [expr {[dict exists $resized leaves] ? [dict get $resized leaves] : 0}] leaf buffers and\
  [expr {[dict exists $resized drivers] ? [dict get $resized drivers] : 0}] gates and stand-ins resized,\
  $pads_added delay cells added, $pads_removed taken out"
set slews [leaf_arrivals]
puts [format "Slews: at most %.1f ps at the leaves' inputs, %.1f ps at the registers" \
  [tcl::mathfunc::max {*}[lmap {name values} $slews { lindex $values 3 }]] \
  [tcl::mathfunc::max {*}[lmap {name values} $slews { lindex $values 4 }]]]

# Timing after the balance
# The timing room keeps most paths. Of a path that still came below the
# setup floor, the end whose leaf moved against it the more
# goes back to its sizes and delay cells, with its whole group. Hold is
# repaired with hold cells, with the tree's cells as they are; setup
# repair is left out, since on the routes it resizes cells far beyond
# the few paths at stake.
read_sdc $func_sdc
set reverted {}
for {set pass 0} {$pass < 5 && [worst_slack max slow] < $setup_floor} {incr pass} {
  set groups [dict create]
  set now [leaf_arrivals]
  foreach path [find_timing_paths -path_delay max -scenes slow -group_path_count 50 -endpoint_path_count 1 \
    -slack_max $setup_floor] {
    set worse ""
    foreach pin [list [get_property $path startpoint] [get_property $path endpoint]] sign {1 -1} {
      set leaf [leaf_of $pin]
      if {$leaf eq ""} continue
      set loss [expr {$sign * ([lindex [dict get $now $leaf] 0] - [lindex [dict get $before_arrivals $leaf] 0])}]
      if {$loss > 0 && ($worse eq "" || $loss > [lindex $worse 1])} {
        set worse [list $leaf $loss]
      }
    }
    foreach leaf [lrange $worse 0 0] {
      set driver [dict get $leaves $leaf]
      set names [list $driver]
      foreach parent [dict get $driver_parents $driver] {
        lappend names {*}[dict get $parent_leaves $parent]
      }
      foreach name $names {
        if {[[[$block findInst $name] getMaster] getName] ne [dict get $before_masters $name]} {
          dict set groups $driver $name [dict get $before_masters $name]
        }
      }
      if {[dict exists $pad_log $driver]} {
        dict set groups $driver pads 1
      }
    }
  }
  if {![dict size $groups]} break
  global_route -start_incremental
  unset_dont_use $pad_cells
  dict for {name changes} $groups {
    set_masters [dict remove $changes pads]
    lappend reverted {*}[dict keys [dict remove $changes pads]]
    if {![dict exists $pad_log $name]} continue
    foreach action [lreverse [dict get $pad_log $name]] {
      lassign $action kind what
      if {$kind eq "added"} {
        if {[$block findInst $what] eq "NULL"} {
          error "delay cell $what of $name is gone"
        }
        remove_buffers $what
      } else {
        add_pad [$block findInst $name] $what
      }
      lappend reverted $what
    }
    dict unset pad_log $name
  }
  set_dont_use $pad_cells
  detailed_placement
  check_placement
  global_route -end_incremental
  estimate_parasitics -global_routing
}
if {[llength $reverted]} {
  report_leaves "[llength [lsort -unique $reverted]] cells and delay cells back as they were, for setup"
}
set setup_after [worst_slack max slow]
set hold_after [worst_slack min fast]
puts [format "After the balance: setup at SS %.1f ps, hold at FF %.1f ps" $setup_after $hold_after]
if {$hold_after < $hold_before} {
  set tree $drivers
  foreach name [dict keys $leaves] {
    lappend tree [$block findInst $name]
  }
  foreach inst $tree {
    $inst setDoNotTouch 1
  }
  global_route -start_incremental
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
  puts [format "After hold repair: setup at SS %.1f ps, hold at FF %.1f ps" $setup_after $hold_after]
}

set skew_after [report_leaves "After, on the global routes"]
puts [format "Skew on the global routes: %.1f ps before, %.1f ps after" $skew_before $skew_after]
puts [format "Setup at SS: %.1f ps before, %.1f ps after; hold at FF: %.1f ps before, %.1f ps after" \
  $setup_before $setup_after $hold_before $hold_after]

source flow/report.tcl
report_stage 9_leaf_balance
save_stage 9_leaf_balance
