# pnc release 1.4, functional mode: port budgets (ps)
#
# The hub's neighbours run on the same 1.25 GHz clock, so the symbol ports
# keep their shares of the period: sym_in 45% (360 ps), adv_en 55%
# (441 ps), sym_out 40% (320 ps), each with a minimum of 0. The ring ports
# keep 2.0 ns of the 5 ns ring period. Budgets count from the mean clock
# arrival at the port registers.

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set ring [at_mean_arrival ring_clk]
set core_period [get_property [get_clocks clk] period]
set ring_period [get_property [get_clocks ring_clk] period]
set core_share [expr {0.4 * $core_period}]
set ring_share [expr {0.4 * $ring_period}]

# Symbol interface
set_input_delay {*}$core -max 360 [get_ports sym_in*]
set_input_delay {*}$core -min 0 [get_ports sym_in*]
set_output_delay {*}$core -max 320 [get_ports sym_out*]
set_output_delay {*}$core -min 0 [get_ports sym_out*]

# Advance enable, late from the chip's distribution tree
set_input_delay {*}$core -max 441 [get_ports adv_en]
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

# Resets, asserted asynchronously, at the common share of the period
set_input_delay {*}$core -max $core_share [get_ports rst_n]
set_input_delay {*}$core -min 0 [get_ports rst_n]
set_input_delay {*}$ring -max $ring_share [get_ports ring_rst_n]
set_input_delay {*}$ring -min 0 [get_ports ring_rst_n]

# Test ports, at the common share; chain 7 runs on the ring clock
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
