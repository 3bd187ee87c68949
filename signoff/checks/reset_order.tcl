# Core reset: the history write's hold-off register against the registers
# that a write reads

source signoff/checks/common.tcl

# The hold-off register must take an asserting reset at every edge at which
# any of them can take it. We compare each register's setup slack on the
# reset's rising path from the synchronizer, at both corners, so the clock
# arrivals and setup times count. The margin covers on-chip variation of
# the two paths and the sampler's metastability window.
set margin 20.0

if {![info exists ::env(RESET_SAMPLER)] || $::env(RESET_SAMPLER) eq ""} {
  error "RESET_SAMPLER is not set"
}
set sampler $::env(RESET_SAMPLER)

define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
set block [read_layout [input_file CHECK_DEF]]
set ::clock_tree_built 1
read_sdc $func_sdc
set spef [input_file CHECK_SPEF]
read_spef -corner slow $spef
read_spef -corner fast $spef
figure "parasitics" [file tail $spef]

set launch [get_pins -quiet {u_ctrl.u_sync_reset.stage[2]*/CLK}]
set root [get_pins -quiet u_ctrl.u_sync_reset.u_select/Y]
if {[llength $launch] != 1 || [llength $root] != 1} {
  error "the core reset synchronizer's last stage or select is not in the netlist"
}
if {[$block findInst $sampler] eq "NULL"} {
  fault "no hold-off register $sampler"
  finish reset_order
}

# Registers behind the history memory's input pins, clock aside
set pins {}
foreach pin [get_pins -of_objects [get_cells u_history.u_sram.u_macro]] {
  set name [get_full_name $pin]
  if {[get_property $pin direction] ne "input" || [regexp {/clk$} $name]} continue
  lappend pins $name
}
if {[llength $pins] == 0} {
  error "the history memory has no input pins in the netlist"
}
set registers {}
foreach start [get_fanin -to [get_pins $pins] -startpoints_only] {
  if {[regexp {^(.*)/CLK$} [get_full_name $start] -> inst]} {
    lappend registers $inst
  }
}
figure "registers behind the memory" [llength $registers]
if {$sampler ni $registers} {
  fault "$sampler does not reach the history memory"
}

# Setup slack of the reset's assertion at a register's data pin (ps), or
# nothing where the reset does not reach it
proc reset_slack {inst scene} {
  set data [get_pins -quiet "$inst/D"]
  if {$data eq ""} {
    return ""
  }
  set ends [find_timing_paths -from $::launch -rise_through $::root -to $data -path_delay max -scenes $scene]
  if {[llength $ends] == 0} {
    return ""
  }
  return [get_property [lindex $ends 0] slack]
}

foreach scene {slow fast} {
  set own [reset_slack $sampler $scene]
  if {$own eq ""} {
    fault "the core reset does not reach $sampler at $scene"
    continue
  }
  set reached 0
  set worst ""
  foreach inst $registers {
    if {$inst eq $sampler} continue
    set slack [reset_slack $inst $scene]
    if {$slack eq ""} continue
    incr reached
    if {$worst eq "" || $slack > [lindex $worst 1]} {
      set worst [list $inst $slack]
    }
  }
  if {$worst eq ""} {
    fault "the core reset reaches no register behind the memory at $scene"
    continue
  }
  lassign $worst inst slack
  set lead [expr {$own - $slack}]
  figure "$scene: registers the reset reaches" $reached
  figure "$scene: hold-off register" [format "%.1f ps" $own]
  figure "$scene: earliest other" [format "%.1f ps (%s)" $slack $inst]
  figure "$scene: lead" [format "%.1f ps (at least %.0f)" $lead $margin]
  if {$lead < $margin} {
    fault [format "%s leads %s by %.1f ps at %s, under %.0f" $sampler $inst $lead $scene $margin]
  }
}

finish reset_order
