# Netlist of the final layout

source short/views/common.tcl
read_db $final_db
write_verilog $views_dir/$design.v
