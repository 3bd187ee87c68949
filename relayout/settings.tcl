# Layout settings of release 1.2, on top of the shared ones

source flow/settings.tcl

# Outline of release 1.1, fixed rather than sized from the netlist
set core_sites 1788
set core_rows 501

# Units and their regions
source relayout/units.tcl
source relayout/regions.tcl

# Clock tree of clk
# Root and centre buffers of the trunk, one branch buffer a region, and
# the cells of the leaves. Every clock gate takes one size that can drive
# its leaf buffers without a root buffer of its own.
set trunk_buffer BUFx16f_ASAP7_75t_L
set quarter_buffer BUFx16f_ASAP7_75t_L
set branch_buffer BUFx16f_ASAP7_75t_L
set leaf_root_buffer BUFx12f_ASAP7_75t_L
set clock_gate_cell ICGx3_ASAP7_75t_L
set standin_buffer BUFx4_ASAP7_75t_L
set gate_sizes {ICGx1_ASAP7_75t_L ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx5_ASAP7_75t_L}
set standin_sizes {BUFx2_ASAP7_75t_L BUFx3_ASAP7_75t_L BUFx4_ASAP7_75t_L BUFx5_ASAP7_75t_L BUFx6f_ASAP7_75t_L}
set leaf_sizes {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set leaf_offsets {-2 -1 0 1}
set size_weight 0.3
set pad_penalty 1.0
set leaf_group_size 48
set branch_size 6

# Delay cells that even out the groups behind the gates, and at the root
# the mean register arrival of release 1.1 at SS (ps)
set pad_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set pad_delays {BUFx2_ASAP7_75t_L 25 HB1xp67_ASAP7_75t_L 31 HB2xp67_ASAP7_75t_L 43 HB3xp67_ASAP7_75t_L 56 HB4xp67_ASAP7_75t_L 69}
set balance_rounds 4
set balance_tolerance 4
set trunk_quarters 2
set root_delay_cell BUFx2_ASAP7_75t_L
set insertion_target 221.1

# The memories' trunk buffer, and each memory's clock buffer, which drives
# the wire to the memory
set memory_trunk_buffer BUFx16f_ASAP7_75t_L
set memory_clock_buffer BUFx24_ASAP7_75t_L

# Loads of the clock pins in release 1.1's slow Liberty view, 9.55 fF on
# clk and 7.23 fF on ring_clk, as the placement's estimate sees them: it
# read 9.71 fF where the extraction gave 8.14 fF
set clock_pin_load 11.4
set ring_pin_load 8.6

# Ring clock: release 1.1's root cell and its registers' mean arrival at
# SS, late (ps)
set ring_root_buffer BUFx16f_ASAP7_75t_L
set ring_insertion_target 114.9
set trunk_layers M6-M7

# Layer ranges of single nets are the router's own. Without its hooks the
# nets are routed on any clock layer, so each call says in the log which
# nets it could not bind. We warn rather than stop because the layout stays
# within the routing limits and a router without the command can still
# finish it, but its trunk delay is then no longer the derived one.
if {[info exists ::env(RELAYOUT_HOOKS)]} {
  source $::env(RELAYOUT_HOOKS)
}
if {[info commands route_on_layers] eq ""} {
  proc route_on_layers {nets layers} {
    set names [lmap net $nets { get_full_name $net }]
    puts "Warning: no router hook for net layers, [join $names {, }] not bound to $layers"
  }
}

# Hold cells taken out on the routed database must leave this much hold
# slack (ps), and the last repair acts below the hub's budget at FF
set hold_recovery_margin 14
set hold_target 6

# Trial settings of a run record's experiment, over the ones above
if {[info exists ::env(RELAYOUT_TRIAL)]} {
  source $::env(RELAYOUT_TRIAL)
}
