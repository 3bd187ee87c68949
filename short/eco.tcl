# Last repairs on the routed database of release 1.6, and the hold cells
# that the routes no longer need taken out again

source short/settings.tcl
load_stage 11_finish 1 both
set ::clock_tree_built 1
read_sdc $func_sdc
set reports $flow_dir/reports
set block [ord::get_db_block]
file delete $reports/12_route_drc.rpt

proc extracted_timing {} {
  global extraction_rules flow_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $flow_dir/12_eco.spef
  read_spef -corner slow $flow_dir/12_eco.spef
  read_spef -corner fast $flow_dir/12_eco.spef
}
extracted_timing
puts [format "Before: setup %.1f ps, hold %.1f ps" [sta::worst_slack -max] [sta::worst_slack -min]]

# Skew trim on the extracted wires
# The leaves were balanced on the global routes, and the extraction
# spreads the registers by about 2 ps more (16.1 ps against 14.0 on 1.6's
# second layout). The leaf buffer of the latest registers takes its SLVT
# twin and that of the earliest its LVT twin: same footprint and pins, so
# no wire moves and the extraction stays true. A swap is kept when it
# lowers the skew of clk's registers, as the own check measures it, and
# the trim stops at skew_trim_target, a ps under the bound for the wires
# that the later repairs move, or when no leaf at either end can swap.
set skew_trim_target 14.0
proc leaf_registers {} {
  set result [dict create]
  foreach inst [$::block getInsts] {
    set master [$inst getMaster]
    if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
    set clock [$inst findITerm CLK]
    if {$clock eq "NULL" || [$clock getNet] eq "NULL"} continue
    foreach iterm [[$clock getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        dict lappend result [[$iterm getInst] getName] "[$inst getName]/CLK"
      }
    }
  }
  return $result
}
proc register_spread {groups} {
  set low ""
  set high ""
  dict for {leaf pins} $groups {
    foreach pin $pins {
      set time [get_property [get_pins $pin] arrival_max_rise]
      if {$low eq "" || $time < [lindex $low 0]} {
        set low [list $time $leaf]
      }
      if {$high eq "" || $time > [lindex $high 0]} {
        set high [list $time $leaf]
      }
    }
  }
  return [list $low $high]
}
set clock_groups [dict create]
dict for {leaf pins} [leaf_registers] {
  if {[lsort -unique [lmap clock [get_property [get_pins [lindex $pins 0]] clocks] { get_name $clock }]] eq "clk"} {
    dict set clock_groups $leaf $pins
  }
}
lassign [register_spread $clock_groups] low high
set skew [expr {[lindex $high 0] - [lindex $low 0]}]
puts [format "Skew trim: registers %.1f to %.1f ps, skew %.1f ps" [lindex $low 0] [lindex $high 0] $skew]
set tried [dict create]
while {$skew > $skew_trim_target} {
  set swap ""
  foreach {end from to} [list $high _L _SL $low _SL _L] {
    set leaf [lindex $end 1]
    set master [[[$block findInst $leaf] getMaster] getName]
    set twin [string map [list $from $to] $master]
    if {![string match *$from $master] || [dict exists $tried $leaf] || [[ord::get_db] findMaster $twin] eq "NULL"} continue
    set swap [list $leaf $master $twin]
    break
  }
  if {$swap eq ""} break
  lassign $swap leaf master twin
  dict set tried $leaf 1
  [$block findInst $leaf] swapMaster [[ord::get_db] findMaster $twin]
  lassign [register_spread $clock_groups] new_low new_high
  set new_skew [expr {[lindex $new_high 0] - [lindex $new_low 0]}]
  if {$new_skew < $skew} {
    puts [format "Skew trim: %s to %s, skew %.1f ps" $leaf $twin $new_skew]
    lassign [list $new_low $new_high $new_skew] low high skew
  } else {
    [$block findInst $leaf] swapMaster [[ord::get_db] findMaster $master]
    puts [format "Skew trim: %s kept as %s (%.1f ps with its twin)" $leaf $master $new_skew]
  }
}
puts [format "Skew trim: skew %.1f ps, setup %.1f ps, hold %.1f ps" $skew [sta::worst_slack -max] \
  [sta::worst_slack -min]]

# Hold cells that the routes do not need
# Hold repair at global routing works on estimated wires, and the routed
# layout no longer needs some of its cells: at the memory inputs, whose
# long clock wires read late on the estimate, most of them. A cell goes
# where the worst hold slack through it, in both modes and at both
# corners, less its own delay there, stays at least hold_recovery_margin.
# Of a chain of such cells one goes, since the others' slack falls with it.
# Cells on paths from the input ports stay: they set the hold time that
# the hub sees at each input.
proc hold_slack {pin scene} {
  with_output_to_variable text { report_checks -through [get_pins $pin] -path_delay min -scenes $scene }
  if {[regexp {Startpoint: \S+ \(input port} $text]} {
    return -1e9
  }
  if {![regexp {(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack]} {
    return 1e9
  }
  return $slack
}
# Early delay of a cell at a corner, the larger of rise and fall
proc early_delay {name scene} {
  set times {}
  foreach pin {A Y} {
    with_output_to_variable text { report_arrival -scene $scene -digits 3 [get_pins $name/$pin] }
    if {![regexp {r ([-0-9.]+):[-0-9.]+ f ([-0-9.]+):} $text -> rise fall]} {
      return 1e9
    }
    lappend times $rise $fall
  }
  lassign $times rise_in fall_in rise_out fall_out
  return [expr {max($rise_out - $rise_in, $fall_out - $fall_in)}]
}
set candidates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![regexp {^hold\d+$} $name] || [$inst isDoNotTouch]} continue
  lappend candidates $name
}
set spare [dict create]
foreach name $candidates {
  foreach scene {slow fast} {
    dict set spare $name $scene [expr {[hold_slack $name/Y $scene] - [early_delay $name $scene]}]
  }
}
read_sdc $shift_sdc
foreach name $candidates {
  foreach scene {slow fast} {
    dict set spare $name $scene [expr {min([dict get $spare $name $scene], \
      [hold_slack $name/Y $scene] - [early_delay $name $scene])}]
  }
}
read_sdc $func_sdc
set ranked {}
dict for {name left} $spare {
  lappend ranked $name [expr {min([dict get $left slow], [dict get $left fast])}]
}
set chosen {}
set taken [dict create]
foreach {name left} [lsort -real -decreasing -stride 2 -index 1 $ranked] {
  if {$left < $hold_recovery_margin} break
  set inst [$block findInst $name]
  set neighbours {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} continue
    foreach other [$net getITerms] {
      lappend neighbours [[$other getInst] getName]
    }
  }
  set near 0
  foreach other $neighbours {
    if {[dict exists $taken $other]} {
      set near 1
    }
  }
  if {$near} continue
  dict set taken $name 1
  lappend chosen $name
}
puts "Hold recovery: [llength $chosen] of [llength $candidates] hold cells are not needed"

# Routes anew every net whose pins changed or moved, and fills again
proc route_touched {touched} {
  global block reports bottom_layer top_layer fill_cells
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  puts "ECO: [dict size $touched] nets routed anew"
  global_route -end_incremental
  detailed_route -output_drc $reports/12_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  filler_placement $fill_cells
  check_placement
}

set changed 0
if {[llength $chosen]} {
  remove_fillers
  global_route -start_incremental
  set touched [dict create]
  foreach name $chosen {
    set net [[[$block findInst $name] findITerm A] getNet]
    dict set touched [$net getName] 1
  }
  remove_buffers {*}$chosen
  route_touched $touched
  extracted_timing
  set changed 1
}

# Repairs where the routed database misses, judged on extracted wires,
# and the nets that they change routed again
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "After the hold cells: setup %.1f ps, hold %.1f ps" $setup $hold]
if {$setup < 0 || $hold < $hold_target} {
  remove_fillers
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  global_route -start_incremental
  repair_timing -setup
  repair_hold
  read_sdc $shift_sdc
  repair_hold
  read_sdc $func_sdc
  detailed_placement
  set touched [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] 1
      }
    }
  }
  route_touched $touched
  set changed 1
}

# The stage is written under a name of its own and judged on its
# extracted wires, since the extraction drops the router's patches. A
# miss stops the stage with no 12_eco database, so that make stops.
save_stage 12_eco_unchecked
if {$changed} {
  extracted_timing
}

# Worst slack of the clocks' path groups. The asynchronous group is left
# out: in shift mode it holds the core reset's recovery at the synchronizer
# from a 4 ns input budget, which the repairs do not act on and sign-off
# judges by itself.
proc clock_slack {delay scene} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 3
  }
  set worst ""
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^(max|min)_delay/\S+ group (.+)$} $line -> kind group]} continue
    if {$group ne "asynchronous" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $delay paths reported at $scene"
  }
  return $worst
}
set slacks {}
foreach mode {func shift} {
  read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
  foreach scene {slow fast} {
    lappend slacks $mode $scene [clock_slack max $scene] [clock_slack min $scene]
  }
}
read_sdc $func_sdc
set missed {}
foreach {mode scene setup hold} $slacks {
  puts [format "ECO result %-5s %-4s setup %7.1f ps, hold %7.1f ps" $mode $scene $setup $hold]
  if {$setup < 0} {
    lappend missed "setup $mode $scene"
  }
  if {$scene eq "fast" && $hold < $hold_target || $hold < 0} {
    lappend missed "hold $mode $scene"
  }
}
set violations 0
if {[file exists $reports/12_route_drc.rpt]} {
  set handle [open $reports/12_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type} [read $handle]]
  close $handle
}
if {[llength $missed] || $violations} {
  error "ECO stage not met: [join [concat $missed [list "$violations router violations"]] {, }]"
}
foreach suffix {odb def v} {
  file rename -force $flow_dir/12_eco_unchecked.$suffix $flow_dir/12_eco.$suffix
}

source flow/report.tcl
report_stage 12_eco
