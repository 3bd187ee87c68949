# pnc constraints shared by every mode (ps, fF)

# Clock tree
# Before the tree the clocks stay ideal; once it is built the flow sets
# clock_tree_built and reads this file again, so that the port budgets follow
# the real arrival at the port registers.
if {![info exists ::clock_tree_built]} {
  set ::clock_tree_built 0
}
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# Drivers and loads at the ports
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]
set_load 10 [get_ports ring_out*]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The memories have a typical view only, so they take twice the derate
foreach memory {fakeregfile_64x64 fakeram7_128x64} {
  set_timing_derate -early 0.90 -cell_delay [get_lib_cells */$memory]
  set_timing_derate -late 1.10 -cell_delay [get_lib_cells */$memory]
}

# Clock domain crossings
# Every path between the clocks ends in the control unit on the core side
# or in the ring node: toggles into synchronizers, words that the sender
# holds until their toggle has crossed (configuration, history command,
# fetch request, fetched word), and the resets sent to the other side. Each
# is bounded by one period of its destination clock with the trees left
# out, and has no hold check.
set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]

proc unit_registers {unit} {
  set found {}
  foreach cell [all_registers] {
    if {[string match $unit.* [get_full_name $cell]]} {
      lappend found $cell
    }
  }
  return $found
}

# Ring to core
set_max_delay -ignore_clock_latency $core_period -from [get_clocks ring_clk] -to [unit_registers u_ctrl]
set_false_path -hold -from [get_clocks ring_clk] -to [unit_registers u_ctrl]

# Core to ring
set_max_delay -ignore_clock_latency $ring_period -from [get_clocks clk] -to [unit_registers u_ring]
set_false_path -hold -from [get_clocks clk] -to [unit_registers u_ring]
