# pnc release 1.4, functional mode at 1.25 GHz (ps, fF)
#
# By clock and interface: the clocks, the shared part (tree, drivers and
# loads, variation, crossings), the port budgets, and the reset release

source [file join [file dirname [info script]] clocks_func.sdc]

# Scan shift and the reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]
source [file join [file dirname [info script]] ports_func.sdc]
source [file join [file dirname [info script]] resets_func.sdc]
