# The final database, DEF and netlist

source flow/settings.tcl
load_stage 12_eco 0

check_placement
save_stage 13_final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
