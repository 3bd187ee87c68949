# Figures of a stage, printed to its log and written to reports/

proc report_stage {stage} {
  global flow_dir
  set reports $flow_dir/reports
  report_checks -path_delay max -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${stage}_setup.rpt
  report_checks -path_delay min -group_path_count 10 -sort_by_slack -fields {slew cap fanout} -digits 1 > $reports/${stage}_hold.rpt
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${stage}_electrical.rpt
  report_worst_slack -max
  report_tns
  report_worst_slack -min
  report_tns -min
  foreach scene [sta::scenes] {
    puts "Corner [$scene name]:"
    report_checks -path_delay min_max -scenes [$scene name] -format end -group_path_count 1
  }
  report_design_area

  # Threshold mix; SLVT may be at most 28% of the cells
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP CORE_SPACER}} continue
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  puts [format "Cells: %d placed, %.1f%% SLVT" $cells [expr {100.0 * $slvt / $cells}]]
}
