# pnc functional mode (ps, fF)

# Clocks
create_clock -name clk -period 888.889 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]

# Scan shift and the reset bypass are off in this mode
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

source [file join [file dirname [info script]] common.sdc]

# Port budgets count from the mean clock arrival at the port registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_share [expr {0.4 * 888.889}]
set ring_share [expr {0.4 * 5000}]

# Symbol interface
set_input_delay {*}$core -max 400 [get_ports sym_in*]
set_input_delay {*}$core -min 0 [get_ports sym_in*]
set_output_delay {*}$core -max 355 [get_ports sym_out*]
set_output_delay {*}$core -min 0 [get_ports sym_out*]

# Advance enable, late from the chip's distribution tree
set_input_delay {*}$core -max 490 [get_ports adv_en]
set_input_delay {*}$core -min 0 [get_ports adv_en]

# Ring interface
set_input_delay {*}$ring -max 2000 [get_ports {ring_in_valid ring_in_data*}]
set_input_delay {*}$ring -min 0 [get_ports {ring_in_valid ring_in_data*}]
set_output_delay {*}$ring -max 2000 [get_ports ring_out*]
set_output_delay {*}$ring -min 0 [get_ports ring_out*]

# The node number is a strap that never moves while the ring runs. It is
# read only by ring logic, so it is timed as a ring input at the common
# share of the period rather than cut by an exception.
set_input_delay {*}$ring -max $ring_share [get_ports ring_node_id*]
set_input_delay {*}$ring -min 0 [get_ports ring_node_id*]

# Resets
# Both are asserted asynchronously, at the common share of the period
set_input_delay {*}$core -max $core_share [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max $ring_share [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Each reset is released through a synchronizer in its own domain. With
# test_mode at 0 the synchronizer's select passes only its last stage, so a
# reset pin's timed path ends at the clears of its own synchronizer. That
# path is bounded by one period of the domain, and removal is left to the
# synchronizer, so it gets no hold check. The assertion goes on through the
# stages' clear-to-output arc, which is not timed, and arrives between two
# edges: at the synchronous resets of the domain's registers, which take it
# at the next edge, and at the other domain's synchronizer.
# The history memory's enables and the channels' selects take it through
# registers (rst_late, link_hold, link_up), so no memory pin and no select
# of a register that the reset does not clear moves between two edges.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_cells u_ctrl.u_sync_reset.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_ctrl.u_sync_reset.stage*]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n] -to [get_cells u_ring.u_sync_reset.stage*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring.u_sync_reset.stage*]

# Test ports; chain 7 runs on the ring clock
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max $core_share [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$core -min 0 [concat [get_ports {scan_en test_mode}] $core_scan_in]
set_input_delay {*}$ring -max $ring_share [get_ports {scan_in[7]}]
set_input_delay {*}$ring -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$core -max $core_share $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_output_delay {*}$ring -max $ring_share [get_ports {scan_out[7]}]
set_output_delay {*}$ring -min 0 [get_ports {scan_out[7]}]
