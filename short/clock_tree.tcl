# Clock trees of release 1.6: the designed trunk of clk, its leaves, and
# the ring clock's tree

source short/settings.tcl
load_stage 6_detail_place

set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

# Memory clock pins
# The memories leave the clock net while the trees are built and are hung
# on the register tree afterwards, with their designed lead.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend memory_clocks $iterm
    $iterm disconnect
  }
}

# Clock gates
# Every gate takes one size, strong enough to drive its leaves itself.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $clock_gate_cell]
  }
}

# Stand-ins for the ungated registers
# A register on the port's net would sit a gate's delay and a leaf level
# earlier than the gated ones. The ungated registers of each region are
# therefore grouped by place, at most leaf_group_size to a group, and each
# group hangs behind a buffer that stands where a clock gate would.
set clock_port [$block findBTerm clk]
set port_net [$clock_port getNet]
proc region_of {x y} {
  set best ""
  dict for {region boxes} $::region_boxes {
    foreach box $boxes {
      lassign $box x1 y1 x2 y2
      set dx [expr {max(0.0, max($x1 - $x, $x - $x2))}]
      set dy [expr {max(0.0, max($y1 - $y, $y - $y2))}]
      set gap [expr {$dx + $dy}]
      if {$best eq "" || $gap < [lindex $best 0]} {
        set best [list $gap $region]
      }
    }
  }
  return [lindex $best 1]
}
proc pin_place {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [microns $x] [microns $y]]
}

# Splits pins into groups of at most size pins, by halving the longer side
# of their bounding box until each group fits
proc split_by_place {pins size} {
  if {[llength $pins] <= $size} {
    return [list $pins]
  }
  set xs {}
  set ys {}
  foreach iterm $pins {
    lassign [pin_place $iterm] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set keyed [lmap iterm $pins { list [lindex [pin_place $iterm] $axis] $iterm }]
  set sorted [lmap pair [lsort -real -index 0 $keyed] { lindex $pair 1 }]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_place [lrange $sorted 0 [expr {$half - 1}]] $size] \
    [split_by_place [lrange $sorted $half end] $size]]
}

proc mean_place {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $pins {
    lassign [pin_place $iterm] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $pins]}] [expr {$sum_y / [llength $pins]}]]
}

proc place_buffer {name master x y} {
  set inst [odb::dbInst_create $::block [$::db findMaster $master] $name]
  $inst setLocation [expr {round($x * $::dbu)}] [expr {round($y * $::dbu)}]
  $inst setPlacementStatus PLACED
  return $inst
}
proc new_net {name} {
  set net [odb::dbNet_create $::block $name]
  $net setSigType CLOCK
  return $net
}

set ungated [dict create]
set gates [dict create]
foreach iterm [$port_net getITerms] {
  if {[$iterm isOutputSignal]} continue
  set region [region_of {*}[pin_place $iterm]]
  if {[string match ICG* [[[$iterm getInst] getMaster] getName]]} {
    dict lappend gates $region $iterm
  } else {
    dict lappend ungated $region $iterm
  }
}
set leaf_nets {}
set index 0
dict for {region pins} $ungated {
  foreach group [split_by_place $pins $leaf_group_size] {
    set buffer [place_buffer clock_standin_$index $standin_buffer {*}[mean_place $group]]
    set net [new_net clock_standin_net_$index]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    dict lappend gates $region [$buffer findITerm A]
    lappend leaf_nets [$net getName]
    incr index
  }
}
puts "Stand-ins: $index buffers for [llength [concat {*}[dict values $ungated]]] ungated registers"

# Trunk and branches
# Each branch buffer stands at the mean place of up to branch_size gates
# and stand-ins of one region. The branch buffers are driven by a few
# quarter buffers, each at the mean place of its branch buffers, and these
# by the root buffer under the clock pin, whose trunk runs down the middle
# of the core. The trunk's nets run on the upper signal layers.
set port_box [$clock_port getBBox]
set pin_x [microns [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]
set core [$block getCoreArea]
set middle_x [microns [expr {([$core xMin] + [$core xMax]) / 2}]]
set middle_y [microns [expr {([$core yMin] + [$core yMax]) / 2}]]

set root [place_buffer clock_root $trunk_buffer $pin_x [expr {[microns [$core yMax]] - 4}]]
[$root findITerm A] connect $port_net
set trunk [new_net clock_trunk]
[$root findITerm Y] connect $trunk

set branches {}
dict for {region pins} $gates {
  set part 0
  foreach group [split_by_place $pins $branch_size] {
    lassign [mean_place $group] x y
    set name clock_branch_${region}_$part
    set buffer [place_buffer $name $branch_buffer $x $y]
    set net [new_net clock_branch_net_${region}_$part]
    [$buffer findITerm Y] connect $net
    foreach iterm $group {
      $iterm disconnect
      $iterm connect $net
    }
    lappend branches $buffer
    puts [format "Branch %-18s at (%5.1f, %5.1f): %2d gates and stand-ins, %5.1f um from the centre" $name $x $y \
      [llength $group] [expr {abs($x - $middle_x) + abs($y - $middle_y)}]]
    incr part
  }
}

set quarter_buffers {}
set quarters [split_by_place [lmap buffer $branches { $buffer findITerm A }] \
  [expr {int(ceil([llength $branches] / double($trunk_quarters)))}]]
set index 0
foreach group $quarters {
  set buffer [place_buffer clock_quarter_$index $quarter_buffer {*}[mean_place $group]]
  lappend quarter_buffers $buffer
  [$buffer findITerm A] connect $trunk
  set net [new_net clock_quarter_net_$index]
  [$buffer findITerm Y] connect $net
  foreach iterm $group {
    $iterm connect $net
  }
  route_on_layers [get_nets clock_quarter_net_$index] $trunk_layers
  puts [format "Quarter %d at (%.1f, %.1f): %d branch buffers" $index {*}[mean_place $group] [llength $group]]
  incr index
}
route_on_layers [get_nets clock_trunk] $trunk_layers

# Ideal clock nets get no wire estimate, so the clock is propagated first
set_propagated_clock [get_clocks clk]
estimate_parasitics -placement
puts [format "Root buffer at (%.1f, %.1f), the pin's load %.2f fF" {*}[lmap value [$root getLocation] { microns $value }] \
  [get_property [get_nets [$port_net getName]] capacitance]]

# Leaves
# The tree builder builds from each gate and stand-in down to the
# registers, and the ring clock's whole tree.
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]]} {
    lappend leaf_nets [[[$inst findITerm GCLK] getNet] getName]
  }
}
set ring_net [[$block findBTerm ring_clk] getNet]
clock_tree_synthesis -clk_nets [concat [$ring_net getName] $leaf_nets] -root_buf $leaf_root_buffer \
  -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Late arrival of a clock's rising edge at a pin
proc late_arrival {pin {clock clk}} {
  with_output_to_variable text { report_arrival -digits 3 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r \[-0-9.\]+:(\[-0-9.\]+)" $text -> late]} {
    return ""
  }
  return $late
}
proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

# Register clock pins behind a cell's output, through the tree's buffers
proc registers_behind {inst} {
  set found {}
  set front [list [[$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]] getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        set sink [$iterm getInst]
        if {[string match memory_clock_* [$sink getName]]} continue
        if {[string match BUF* [[$sink getMaster] getName]]} {
          lappend next [[$sink findITerm Y] getNet]
        } else {
          lappend found $iterm
        }
      }
    }
    set front $next
  }
  return $found
}

# Mean register arrival behind each gate and stand-in
proc leaf_drivers {} {
  set drivers {}
  foreach inst [$::block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clock_standin_* [$inst getName]]} {
      lappend drivers $inst
    }
  }
  return $drivers
}
proc driver_arrivals {} {
  set result [dict create]
  foreach inst [leaf_drivers] {
    set times {}
    foreach iterm [registers_behind $inst] {
      set at [late_arrival [pin_name $iterm]]
      if {$at ne ""} {
        lappend times $at
      }
    }
    if {![llength $times]} continue
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    dict set result [$inst getName] [list [late_arrival "[$inst getName]/$input"] \
      [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $result
}
proc report_drivers {title} {
  set arrivals [driver_arrivals]
  set means [lmap {name values} $arrivals { lindex $values 1 }]
  set lows [lmap {name values} $arrivals { lindex $values 2 }]
  set highs [lmap {name values} $arrivals { lindex $values 3 }]
  puts [format "%s: registers' mean arrival by gate %.1f to %.1f ps, registers %.1f to %.1f ps" $title \
    [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] [tcl::mathfunc::min {*}$lows] [tcl::mathfunc::max {*}$highs]]
  return $arrivals
}

# Ring clock
# The builder's root takes release 1.0's root cell
set ring_root ""
foreach iterm [$ring_net getITerms] {
  if {![$iterm isOutputSignal]} {
    set ring_root [$iterm getInst]
  }
}
$ring_root swapMaster [$db findMaster $ring_root_buffer]
estimate_parasitics -placement
puts [format "Ring root at (%.1f, %.1f), the pin's load %.2f fF" {*}[lmap value [$ring_root getLocation] { microns $value }] \
  [get_property [get_nets [$ring_net getName]] capacitance]]

# One leaf level behind every gate
# The tree builder puts a root buffer behind each gate and stand-in. Where
# that buffer drives leaf buffers, it is removed and the gate drives them
# itself, so that every register sits one buffer behind its gate.
set removed {}
foreach inst [leaf_drivers] {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set loads [lmap iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set iterm
  }]
  if {[llength $loads] != 1} continue
  set root_buffer [[lindex $loads 0] getInst]
  if {![string match BUF* [[$root_buffer getMaster] getName]]} continue
  set below [lmap iterm [[[$root_buffer findITerm Y] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    [[$iterm getInst] getMaster] getName
  }]
  if {[llength [lsearch -all -inline -not -glob $below BUF*]] == 0} {
    lappend removed [$root_buffer getName]
  }
}
if {[llength $removed]} {
  remove_buffers {*}$removed
}
puts "Leaves: [llength $removed] root buffers removed behind gates and stand-ins"
estimate_parasitics -placement

foreach pin [list clock_root/A clock_root/Y clock_quarter_0/A clock_quarter_0/Y] {
  puts [format "Trunk %-16s %.1f ps" $pin [late_arrival $pin]]
}
foreach buffer $branches {
  puts [format "Branch %-26s in %.1f ps, out %.1f ps" [$buffer getName] [late_arrival "[$buffer getName]/A"] \
    [late_arrival "[$buffer getName]/Y"]]
}
set arrivals [report_drivers "Leaves built"]
dict for {name values} $arrivals {
  puts [format "  %-60s in %6.1f  registers %6.1f (%6.1f to %6.1f)" $name {*}$values]
}

# Memories on the register tree
# The memories are clocked about memory_clock_lead before the registers,
# which meets most of their inputs' hold. A memory trunk buffer beside
# the root takes the trunk with one short wire and drives one buffer at
# each memory's pin edge, whose clock pins load 25 fF each.
set memories {}
foreach iterm $memory_clocks {
  dict lappend memories [$iterm getInst] $iterm
}
lassign [lmap value [$root getLocation] { microns $value }] root_x root_y
set memory_trunk [place_buffer clock_memory_trunk $memory_trunk_buffer [expr {$root_x + 3}] $root_y]
[$memory_trunk findITerm A] connect $trunk
set memory_net [new_net clock_memory_trunk_net]
[$memory_trunk findITerm Y] connect $memory_net
set index 0
dict for {memory pins} $memories {
  lassign [pin_place [lindex $pins 0]] x y
  set box [$memory getBBox]
  if {$x - [microns [$box xMin]] < [microns [$box xMax]] - $x} {
    set buffer_x [expr {[microns [$box xMin]] - [microns [[$db findMaster $memory_clock_buffer] getWidth]] - 1}]
  } else {
    set buffer_x [expr {[microns [$box xMax]] + 1}]
  }
  set buffer [place_buffer memory_clock_$index $memory_clock_buffer $buffer_x [expr {$y - 1}]]
  [$buffer findITerm A] connect $memory_net
  set net [new_net memory_clock_net_$index]
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }
  incr index
}
estimate_parasitics -placement

# A memory that comes earlier than the others by more than the smallest
# delay cell gets the cell at its buffer's input
set memory_times [dict create]
foreach iterm $memory_clocks {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  dict set memory_times $name [late_arrival $name]
}
set memory_latest [tcl::mathfunc::max {*}[dict values $memory_times]]
set smallest [lindex [lsort -real -stride 2 -index 1 $pad_delays] 1]
set index 0
dict for {memory pins} $memories {
  set name "[$memory getName]/[[[lindex $pins 0] getMTerm] getName]"
  if {$memory_latest - [dict get $memory_times $name] > $smallest} {
    set buffer [$block findInst memory_clock_$index]
    lassign [pin_place [$buffer findITerm A]] x y
    unset_dont_use [lindex $pad_cells 0]
    insert_buffer -buffer_cell [lindex $pad_cells 0] -load_pins [get_pins memory_clock_$index/A] \
      -location [list $x $y] -buffer_name clock_memory_pad_$index -net_name clock_memory_pad_net_$index
    set_dont_use [lindex $pad_cells 0]
  }
  incr index
}
estimate_parasitics -placement
foreach iterm $memory_clocks {
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  puts [format "Memory clock: %s at %.1f ps" $name [late_arrival $name]]
}

# Balance
# Every gate and stand-in is tried at each of its sizes and with its leaf
# buffers a size smaller or larger, all at once, which changes only the
# registers behind it. The latest group at its fastest sizes sets the
# aim. Each group then takes the sizes that keep its registers nearest
# the aim, the smaller ones where they come as near, to save power, and
# where that is not near enough a delay cell more at its input or one
# fewer. The delay cells' delays vary with the slew at each gate, so this
# is done in rounds, each measured anew, and the last one sets sizes alone.
proc input_pin {inst} {
  return "[$inst getName]/[expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]"
}
proc size_of {inst step} {
  set list [expr {[string match ICG* [[$inst getMaster] getName]] ? $::gate_sizes : $::standin_sizes}]
  return [lindex $list $step]
}
proc leaves_of {inst} {
  set output [expr {[string match ICG* [[$inst getMaster] getName]] ? "GCLK" : "Y"}]
  set found {}
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isOutputSignal]} continue
    set buffer [$iterm getInst]
    if {[string match BUF* [[$buffer getMaster] getName]] && ![string match memory_clock_* [$buffer getName]]} {
      lappend found $buffer
    }
  }
  return $found
}
# Each leaf buffer is tried one size below and above the tree builder's
# choice, so that the leaves behind a gate stay even among themselves
set leaf_start [dict create]
proc leaf_size {buffer offset} {
  set name [$buffer getName]
  if {![dict exists $::leaf_start $name]} {
    dict set ::leaf_start $name [lsearch $::leaf_sizes [[$buffer getMaster] getName]]
  }
  set index [expr {max(0, min([llength $::leaf_sizes] - 1, [dict get $::leaf_start $name] + $offset))}]
  return [lindex $::leaf_sizes $index]
}
proc try_sizes {} {
  set tried [dict create]
  for {set step 0} {$step < [llength $::gate_sizes]} {incr step} {
    foreach offset $::leaf_offsets {
      foreach inst [leaf_drivers] {
        $inst swapMaster [$::db findMaster [size_of $inst $step]]
        foreach buffer [leaves_of $inst] {
          $buffer swapMaster [$::db findMaster [leaf_size $buffer $offset]]
        }
      }
      estimate_parasitics -placement
      dict for {name values} [driver_arrivals] {
        dict lappend tried $name [list $step $offset [lindex $values 1] [lindex $values 2] [lindex $values 3]]
      }
    }
  }
  return $tried
}
set pad_index 0
set pads [dict create]
set pad_masters [dict create]
proc add_pad {inst cell} {
  set iterm [$inst findITerm [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]]
  lassign [$iterm getAvgXY] found x y
  set pad [insert_buffer -buffer_cell $cell -load_pins [get_pins [input_pin $inst]] \
    -location [list [microns $x] [microns $y]] -buffer_name clock_pad_$::pad_index -net_name clock_pad_net_$::pad_index]
  incr ::pad_index
  dict lappend ::pads [$inst getName] [get_name $pad]
  dict set ::pad_masters [get_name $pad] $cell
}

unset_dont_use $pad_cells
set tried [try_sizes]
# The aim is the earliest time that every group can come within
# balance_tolerance of, with its sizes and at most two delay cells from
# the table, or else the time that they can come nearest to all at once
set offsets {0.0}
foreach {first first_delay} $pad_delays {
  lappend offsets $first_delay
  foreach {second second_delay} $pad_delays {
    lappend offsets [expr {$first_delay + $second_delay}]
  }
}
set reachable [dict create]
dict for {name choices} $tried {
  dict set reachable $name [lsort -real [concat {*}[lmap choice $choices {
    lmap offset $offsets { expr {[lindex $choice 2] + $offset} }
  }]]]
}
set latest [tcl::mathfunc::max {*}[lmap {name choices} $tried { tcl::mathfunc::min {*}[lmap choice $choices { lindex $choice 2 }] }]]
set aim ""
set best ""
for {set candidate [expr {$latest - 10.0}]} {$candidate <= $latest + 10.0} {set candidate [expr {$candidate + 0.5}]} {
  set worst 0.0
  dict for {name times} $reachable {
    set nearest [tcl::mathfunc::min {*}[lmap time $times { expr {abs($time - $candidate)} }]]
    set worst [expr {max($worst, $nearest)}]
  }
  if {$best eq "" || $worst < [lindex $best 1] - 0.25} {
    set best [list $candidate $worst]
  }
  if {$aim eq "" && $worst <= $balance_tolerance} {
    set aim [list $candidate $worst]
  }
}
if {$aim eq ""} {
  set aim $best
}
puts [format "Aim %.1f ps, where every group can come within %.1f ps" {*}$aim]
set aim [lindex $aim 0]
for {set round 1} {$round <= $balance_rounds} {incr round} {
  set changed 0
  dict for {name choices} $tried {
    set inst [$block findInst $name]
    set held [expr {[dict exists $pads $name] ? [dict get $pads $name] : {}}]

    # Sizes alone, and in all rounds but the last one delay cell more or
    # one fewer, priced by the table of the cells' delays
    set moves [list {none 0.0}]
    if {$round < $balance_rounds} {
      foreach {cell delay} $pad_delays {
        lappend moves [list $cell $delay]
      }
      if {[llength $held]} {
        lappend moves [list remove [expr {-[dict get $pad_delays [lindex [dict get $pad_masters [lindex $held end]] 0]]}]]
      }
    }
    set best ""
    foreach choice $choices {
      lassign $choice step offset mean low high
      foreach move $moves {
        lassign $move what delay
        set miss [expr {abs($mean + $delay - $aim) + 0.25 * ($high - $low)}]
        set cost [expr {$miss + $size_weight * ($step + $offset) + ($what eq "none" ? 0 : $pad_penalty)}]
        if {$best eq "" || $cost < [lindex $best end]} {
          set best [list $step $offset $what $cost]
        }
      }
    }
    lassign $best step offset what
    $inst swapMaster [$db findMaster [size_of $inst $step]]
    foreach buffer [leaves_of $inst] {
      $buffer swapMaster [$db findMaster [leaf_size $buffer $offset]]
    }
    if {$what eq "remove"} {
      remove_buffers [lindex $held end]
      dict set pads $name [lrange $held 0 end-1]
      incr changed
    } elseif {$what ne "none"} {
      add_pad $inst $what
      incr changed
    }
  }
  if {$round < $balance_rounds} {
    set tried [try_sizes]
  }
  puts "Balance round $round: $changed gates given or relieved of a delay cell"
}
set_dont_use $pad_cells
estimate_parasitics -placement
set count [llength [concat {*}[dict values $pads]]]
set arrivals [report_drivers [format "Balanced at %.1f ps with %d delay cells" $aim $count]]

# Insertion delay and skew of both trees
report_clock_latency
report_clock_skew
report_drivers "Final"
foreach iterm $memory_clocks {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "Memory clock pin %s at %.1f ps, registers' mean %.1f ps" \
    [get_full_name $pin] [late_arrival [get_full_name $pin]] [mean_clock_arrival clk]]
}

detailed_placement
check_placement
save_stage 7_clock_tree
