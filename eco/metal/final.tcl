# Release 1.5, step 4: the final database, DEF and netlist, read from the
# spliced DEF

source speed/settings.tcl

# The slow corner's cells first: the layers' resistance and capacitance
# below are given in the units that the cell views set
foreach lib $libs {
  read_liberty $lib
}
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $flow_dir/3_splice.def

# The layers' resistance and capacitance that every stage of release 1.4
# sets and its final database keeps. A database read from LEF and DEF alone
# has none, and the views' extraction would then guess them from the
# layers' sizes, which puts every clock pin about 4 ps later than on 1.4's
# layout with the same wires.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

check_placement
write_db $flow_dir/13_final.odb
write_def $flow_dir/13_final.def
write_verilog $flow_dir/13_final.v
file copy -force $flow_dir/13_final.def $flow_dir/final.def
file copy -force $flow_dir/13_final.v $flow_dir/final.v
