# Last repairs on the routed database

source flow/settings.tcl
load_stage 11_finish 1 both
set ::clock_tree_built 1
read_sdc $func_sdc
set reports $flow_dir/reports

proc extracted_timing {} {
  global extraction_rules flow_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $flow_dir/12_eco.spef
  read_spef -corner slow $flow_dir/12_eco.spef
  read_spef -corner fast $flow_dir/12_eco.spef
}
extracted_timing
set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
puts [format "Before: setup %.1f ps, hold %.1f ps" $setup $hold]

# Only a routed database that misses is touched. Fillers make way, the
# repairs are placed, and the nets that they changed are routed again.
if {$setup < 0 || $hold < 0} {
  remove_fillers
  set block [ord::get_db_block]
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

  # Wires of every net at a new or moved cell are routed anew
  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] eq [$inst getLocation]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
  dict for {name net} $touched {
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
  save_stage 12_eco
  extracted_timing
} else {
  save_stage 12_eco
}

source flow/report.tcl
report_stage 12_eco
