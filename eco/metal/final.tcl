# Release 1.5, step 4: the final database, DEF and netlist, read from the
# spliced DEF

source speed/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $flow_dir/3_splice.def

check_placement
write_db $flow_dir/13_final.odb
write_def $flow_dir/13_final.def
write_verilog $flow_dir/13_final.v
file copy -force $flow_dir/13_final.def $flow_dir/final.def
file copy -force $flow_dir/13_final.v $flow_dir/final.v
