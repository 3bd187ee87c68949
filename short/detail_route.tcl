# Detailed route

source short/settings.tcl
load_stage 9_leaf_balance 1 both
set ::clock_tree_built 1
read_sdc $func_sdc
set reports $flow_dir/reports

detailed_route -output_drc $reports/10_route_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1
save_stage 10_detail_route

# Timing on extracted wires; the database is saved first, since the
# extraction drops the router's patches
extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/10_detail_route.spef
read_spef -corner slow $flow_dir/10_detail_route.spef
read_spef -corner fast $flow_dir/10_detail_route.spef
source flow/report.tcl
report_stage 10_detail_route
