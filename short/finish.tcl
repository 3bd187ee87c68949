# Antenna repair and fill

source short/settings.tcl
load_stage 10_detail_route 0
set reports $flow_dir/reports

# The router cures antennas as it goes; what is left gets repair and a new
# route. ASAP7's technology LEF has no antenna rules, so this is a check,
# and the kit has no diode cell, so a repair could only bridge in metal.
set violations [check_antennas -report_file $reports/11_antenna.rpt]
if {$violations > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $reports/11_route_drc.rpt -bottom_routing_layer $bottom_layer \
    -top_routing_layer $top_layer -verbose 1
  check_antennas -report_file $reports/11_antenna.rpt
}

# Plain fillers only: decap cells placed after routing can break the
# spacing to wires
filler_placement $fill_cells
check_placement
detailed_route -check_only -output_drc $reports/11_drc.rpt
save_stage 11_finish
