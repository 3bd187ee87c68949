# pnc scan shift mode (ps, fF)

# Clocks, both shifted at 100 MHz
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Shift enabled; the reset pins bypass the synchronizers
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_inputs [get_ports {adv_en rst_n sym_in* scan_en test_mode scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set ring_inputs [get_ports {ring_rst_n ring_in_valid ring_in_data* ring_node_id* scan_in[7]}]
set core_outputs [get_ports {sym_out* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set ring_outputs [get_ports {ring_out* scan_out[7]}]

# Resets
# Both stay inactive through a shift, and each is released through its own
# synchronizer, which is built to take the release at any time, so removal
# at its stages is not checked
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_ctrl.u_sync_reset.stage*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring.u_sync_reset.stage*]

# Every port at 4 ns
set_input_delay {*}$core -max 4000 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs
set_input_delay {*}$ring -max 4000 $ring_inputs
set_input_delay {*}$ring -min 0 $ring_inputs
set_output_delay {*}$core -max 4000 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs
set_output_delay {*}$ring -max 4000 $ring_outputs
set_output_delay {*}$ring -min 0 $ring_outputs
