# Global placement

source flow/settings.tcl
load_stage 3_scan_swap

global_placement -timing_driven -density $place_density

estimate_parasitics -placement
report_worst_slack -max
report_tns

save_stage 4_global_place
