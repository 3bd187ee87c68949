# The final database, DEF and netlist of release 1.6

source short/settings.tcl
load_stage 12_eco 0

# The marks that kept repairs off the output ports' buffers go
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

check_placement
save_stage 13_final
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
