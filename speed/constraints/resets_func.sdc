# pnc release 1.4, functional mode: reset release (ps)

# Each reset is released through a synchronizer in its own domain. With
# test_mode at 0 the synchronizer's select passes only its last stage, so a
# reset pin reaches nothing but the clears of its own synchronizer. That
# path is bounded by one period of the domain, and removal is left to the
# synchronizer, so it gets no hold check.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_cells u_ctrl.u_sync_reset.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_ctrl.u_sync_reset.stage*]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n] -to [get_cells u_ring.u_sync_reset.stage*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring.u_sync_reset.stage*]
