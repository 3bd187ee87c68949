# Port buffers, electrical repair and detailed placement

source flow/settings.tcl
load_stage 5_scan_stitch

buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement

# The test inputs are held by case analysis, so their nets are buffered on
# request; scan_en reaches every scan flop and clock gate
repair_design -case_ports

detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
set reports $flow_dir/reports
report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/6_setup.rpt
report_checks -path_delay min -group_path_count 10 -sort_by_slack -digits 1 > $reports/6_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/6_electrical.rpt
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area

# Threshold mix; SLVT may be at most 28% of the cells
set cells 0
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} continue
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "Cells: %d placed, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]

save_stage 6_detail_place
