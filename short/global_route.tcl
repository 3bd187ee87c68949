# Global route, with timing repair on the routes

source short/settings.tcl
load_stage 8_tree_repair 1 both
set ::clock_tree_built 1
read_sdc $func_sdc
set reports $flow_dir/reports

global_route -congestion_report_file $reports/9_congestion.rpt -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repairs move and add cells, whose routes are then made anew
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $setup_margin
repair_hold
read_sdc $shift_sdc
repair_hold
read_sdc $func_sdc
detailed_placement
check_placement
global_route -end_incremental -congestion_report_file $reports/9_congestion_final.rpt

estimate_parasitics -global_routing
source flow/report.tcl
report_stage 9_global_route
save_stage 9_global_route
