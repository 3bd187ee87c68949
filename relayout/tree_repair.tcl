# Timing repair behind the clock trees, setup at SS and hold at SS and FF

source relayout/settings.tcl
load_stage 7_clock_tree 1 both
set_wire_rc -clock -layer $clock_wire_layer

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

repair_timing -setup -setup_margin $setup_margin
repair_hold

# Scan shift paths get their hold from the shift constraints, whose case
# analysis lets the scan inputs through
read_sdc $shift_sdc
repair_hold
read_sdc $func_sdc

detailed_placement
check_placement
estimate_parasitics -placement
source flow/report.tcl
report_stage 8_tree_repair
save_stage 8_tree_repair
