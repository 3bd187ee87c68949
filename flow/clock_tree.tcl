# Clock trees of clk and ring_clk

source flow/settings.tcl
load_stage 6_detail_place

set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# Memory clock pins
# The tree builder would put the memories on a tree of their own, clocked
# long before the registers. They leave the clock net while the tree is
# built, and are hung on the register tree afterwards.
set memory_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] ni {clk rclk wclk}} continue
    lappend memory_clocks $iterm
    $iterm disconnect
  }
}

clock_tree_synthesis -root_buf $clock_root_buffer -buf_list $clock_buffers {*}[tool_options clock_tree_synthesis]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ::clock_tree_built 1

# Late arrival of the rising core clock at a pin, if it has one
proc late_arrival {pin} {
  with_output_to_variable text { report_arrival -digits 3 $pin }
  if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} {
    return ""
  }
  return $late
}

# Memories on the register tree
# Each memory gets a buffer of its own at its clock pins, which load 25 fF
# each. Every ungated tree net near it is tried as the buffer's input, and
# the one that clocks the memory closest to memory_clock_lead before the
# registers' mean is kept, so that the memory's inputs meet their hold
# without long buffer chains.
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set reach [expr {$memory_clock_reach * $dbu}]
set target [expr {[mean_clock_arrival clk] - $memory_clock_lead}]
set memories {}
foreach iterm $memory_clocks {
  dict lappend memories [$iterm getInst] $iterm
}

# Buffers between a net and the core clock port, or -1 behind a gate or
# on another clock
proc tree_depth {net} {
  set depth 0
  while {![llength [$net getBTerms]]} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return -1
    }
    set net [[$driver findITerm A] getNet]
    incr depth
  }
  if {[[lindex [$net getBTerms] 0] getName] ne "clk"} {
    return -1
  }
  return $depth
}

set index 0
dict for {memory pins} $memories {
  set box [[lindex $pins 0] getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  # Ungated tree nets that pass near the pins
  set candidates {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK" || [tree_depth $net] < 1} continue
    foreach iterm [$net getITerms] {
      set inst_box [[$iterm getInst] getBBox]
      if {abs([$inst_box xMin] - $pin_x) + abs([$inst_box yMin] - $pin_y) <= $reach} {
        lappend candidates $net
        break
      }
    }
  }
  if {![llength $candidates]} {
    error "no clock tree net within reach of [$memory getName]"
  }

  # The buffer stands outside the memory's pin edge
  set buffer [odb::dbInst_create $block [$db findMaster $memory_clock_buffer] memory_clock_$index]
  set memory_box [$memory getBBox]
  if {$pin_x - [$memory_box xMin] < [$memory_box xMax] - $pin_x} {
    set buffer_x [expr {[$memory_box xMin] - [[$buffer getMaster] getWidth] - $dbu}]
  } else {
    set buffer_x [expr {[$memory_box xMax] + $dbu}]
  }
  $buffer setLocation $buffer_x [expr {$pin_y - $dbu}]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block memory_clock_net_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  foreach iterm $pins {
    $iterm connect $net
  }

  # Each candidate in turn, timed at the memory's pin
  set input [$buffer findITerm A]
  set first_pin [get_pins "[$memory getName]/[[[lindex $pins 0] getMTerm] getName]"]
  set best ""
  foreach candidate $candidates {
    $input connect $candidate
    estimate_parasitics -placement
    set arrival [late_arrival $first_pin]
    set gap [expr {abs($arrival - $target)}]
    if {$best eq "" || $gap < [lindex $best 0]} {
      set best [list $gap $candidate $arrival]
    }
    $input disconnect
  }
  $input connect [lindex $best 1]
  puts [format "Memory clock: %s behind memory_clock_%d on %s, at %.1f ps for %.1f" \
    [$memory getName] $index [[lindex $best 1] getName] [lindex $best 2] $target]
  incr index
}
estimate_parasitics -placement

# Insertion delay and skew of both trees, and the memories' clocks
report_clock_latency
report_clock_skew
foreach iterm $memory_clocks {
  set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  puts [format "Memory clock pin %s at %.1f ps, registers' mean %.1f ps" \
    [get_full_name $pin] [late_arrival $pin] [mean_clock_arrival clk]]
}

detailed_placement
check_placement
save_stage 7_clock_tree
