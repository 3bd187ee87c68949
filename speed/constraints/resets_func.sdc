# pnc release 1.4, functional mode: reset release (ps)

# Each reset is released through a synchronizer in its own domain. With
# test_mode at 0 the synchronizer's select passes only its last stage, so a
# reset pin's timed path ends at the clears of its own synchronizer. That
# path is bounded by one period of the domain, and removal is left to the
# synchronizer, so it gets no hold check. The assertion goes on through the
# stages' clear-to-output arc, which is not timed, and arrives between two
# edges: at the synchronous resets of the domain's registers, which take it
# at the next edge, and at the other domain's synchronizer.
# Release 1.4 also takes it through logic to the history memory's enables
# and to selects of ring registers that it does not clear. Release 1.5.1
# takes the core reset there through registers (rst_seen, link_hold,
# link_up); its ring reset still reaches the transfer registers' load
# enable, whose contents the core takes only after a new apply.
set_max_delay -ignore_clock_latency $core_period -from [get_ports rst_n] -to [get_cells u_ctrl.u_sync_reset.stage*]
set_false_path -hold -from [get_ports rst_n] -to [get_cells u_ctrl.u_sync_reset.stage*]
set_max_delay -ignore_clock_latency $ring_period -from [get_ports ring_rst_n] -to [get_cells u_ring.u_sync_reset.stage*]
set_false_path -hold -from [get_ports ring_rst_n] -to [get_cells u_ring.u_sync_reset.stage*]
