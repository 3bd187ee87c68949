# Trial stage of run r22: leaf buffers or clock gates of the groups that
# come earliest or latest on the routed layout of release 1.3 take one size
# smaller or larger, and the nets they touch are routed again.
# FLOW_DIR holds a copy of build/r13/flow/12_eco.odb and 12_eco.spef;
# TRIM_WINDOW (ps about the mean), TRIM_TARGET (leaf or gate),
# TRIM_UP_ONLY and TRIM_REVERSE (late leaves smaller, early ones larger)
# pick the variant; RELAYOUT_TRIAL may give a finer list of leaf sizes.

source r13/settings.tcl
load_stage 12_eco 1 both
set ::clock_tree_built 1
read_sdc $func_sdc
set reports $flow_dir/reports
set block [ord::get_db_block]
set db [ord::get_db]
read_spef -corner slow $flow_dir/12_eco.spef
read_spef -corner fast $flow_dir/12_eco.spef
set window [expr {[info exists ::env(TRIM_WINDOW)] ? $::env(TRIM_WINDOW) : 5.0}]

proc leaf_groups {} {
  set groups [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match *DFF* $master] && ![string match SDF* $master]} continue
    with_output_to_variable text { report_arrival -scene slow -digits 2 $pin }
    if {![regexp {\(clk \^\) r [-0-9.]+:([-0-9.]+)} $text -> late]} continue
    set driver [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]]
    dict lappend groups [get_full_name $driver] $late
  }
  return $groups
}
proc spread {groups} {
  set all [concat {*}[dict values $groups]]
  set low [tcl::mathfunc::min {*}$all]
  set high [tcl::mathfunc::max {*}$all]
  set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
  return [list $low $mean $high]
}

set groups [leaf_groups]
lassign [spread $groups] low mean high
puts [format "Before: registers %.1f / %.1f / %.1f ps, skew %.1f ps" $low $mean $high [expr {$high - $low}]]

set resized {}
# The gate or stand-in upstream of a leaf buffer
proc gate_of {name} {
  set inst [$::block findInst $name]
  while 1 {
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master] || [string match clock_standin_* [$inst getName]]} {
      return $inst
    }
    set input [expr {[string match ICG* $master] ? "CLK" : "A"}]
    set net [[$inst findITerm $input] getNet]
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || [string match clock_branch_* [$driver getName]]} {
      return ""
    }
    set inst $driver
  }
}
if {[info exists ::env(TRIM_TARGET)] && $::env(TRIM_TARGET) eq "leaf"} {
  # Leaf buffers, one size up or down within the leaf sizes
  dict for {name times} $groups {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set index [lsearch $leaf_sizes $master]
    if {$index < 0} continue
    set group_low [tcl::mathfunc::min {*}$times]
    set group_high [tcl::mathfunc::max {*}$times]
    if {$group_high > $mean + $window && $index < [llength $leaf_sizes] - 1} {
      set step 1
    } elseif {$group_low < $mean - $window && $index > 0} {
      set step -1
    } else {
      continue
    }
    if {[info exists ::env(TRIM_REVERSE)]} {
      set step [expr {-$step}]
      if {$index + $step < 0 || $index + $step >= [llength $leaf_sizes]} continue
    }
    set new [lindex $leaf_sizes [expr {$index + $step}]]
    puts [format "Trim %-50s %-22s -> %-22s registers %.1f to %.1f ps" $name $master $new $group_low $group_high]
    lappend resized $name $new
  }
} else {
  set by_gate [dict create]
  dict for {name times} $groups {
    set gate [gate_of $name]
    if {$gate eq ""} continue
    dict lappend by_gate [$gate getName] {*}$times
  }
  dict for {name times} $by_gate {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set list [expr {[string match ICG* $master] ? $gate_sizes : $standin_sizes}]
    set index [lsearch $list $master]
    set group_low [tcl::mathfunc::min {*}$times]
    set group_high [tcl::mathfunc::max {*}$times]
    if {$group_high > $mean + $window && $group_low > $mean - $window && $index < [llength $list] - 1} {
      set step 1
    } elseif {![info exists ::env(TRIM_UP_ONLY)] && $group_low < $mean - $window && $group_high < $mean + $window && $index > 0} {
      set step -1
    } else {
      continue
    }
    set new [lindex $list [expr {$index + $step}]]
    puts [format "Trim %-50s %-22s -> %-22s registers %.1f to %.1f ps" $name $master $new $group_low $group_high]
    lappend resized $name $new
  }
}

remove_fillers
global_route -start_incremental
set places {}
foreach inst [$block getInsts] {
  dict set places [$inst getName] [$inst getLocation]
}
foreach {name new} $resized {
  [$block findInst $name] swapMaster [$db findMaster $new]
}
detailed_placement
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set moved [expr {![dict exists $places $name] || [dict get $places $name] ne [$inst getLocation]}]
  if {!$moved && [lsearch -exact $resized $name] < 0} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] 1
    }
  }
}
foreach name [dict keys $touched] {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "Trim: [expr {[llength $resized] / 2}] cells resized, [dict size $touched] nets routed anew"
global_route -end_incremental
detailed_route -output_drc $reports/12_trim_drc.rpt -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer -verbose 1
filler_placement $fill_cells
check_placement
save_stage 12_trim

extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/12_trim.spef
read_spef -corner slow $flow_dir/12_trim.spef
read_spef -corner fast $flow_dir/12_trim.spef
set groups [leaf_groups]
lassign [spread $groups] low mean high
puts [format "After: registers %.1f / %.1f / %.1f ps, skew %.1f ps" $low $mean $high [expr {$high - $low}]]
puts [format "After: setup %.1f ps, hold %.1f ps (func)" [sta::worst_slack -max] [sta::worst_slack -min]]
