# Port buffers, electrical repair and detailed placement

source short/settings.tcl
load_stage 5_scan_stitch

# The test inputs are held by case analysis, which would leave their nets
# without buffers, and scan_en reaches every scan flop and clock gate. The
# case is lifted while ports and nets are buffered, then read again.
unset_case_analysis [get_ports {scan_en test_mode}]
buffer_ports -buffer_cell $port_buffer
estimate_parasitics -placement
repair_design
read_sdc $func_sdc

detailed_placement
optimize_mirroring
check_placement -verbose

# Timing at the slow corner
estimate_parasitics -placement
source flow/report.tcl
report_stage 6_detail_place

save_stage 6_detail_place
