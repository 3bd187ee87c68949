# Layout settings of release 1.3, on top of the shared ones

source flow/settings.tcl

# Outline
# Fixed counts for 65% starting utilization, not sized from the netlist:
# one more row or site would break the die area limit
set core_sites 1660
set core_rows 464

# Memories
# Three delay memories stand in a column behind a narrower input strip,
# slices 1 to 3 from the north edge down. Slice 0's memory stands in a
# second column at the south edge, with its pins facing the strip's foot
# under the first column. The history memory sits against the first
# column's keep-out under the north edge.
set west_strip 6.48
set column_order {3 2 1}
set second_column_slice 0

# Pins
# The clock, advance enable and core reset sit in the middle of the north
# edge, the ring ports east of them over the ring node
set ring_pin_gap 4.32

# Units and their regions
source relayout/units.tcl
source r13/regions.tcl

# Global placement
# The target density must lie above the fullest region's fill, or the
# placer spreads that region's cells against its fence
set place_density 0.76

# Clock tree of clk
# Root under the clock pin, two half buffers, one branch buffer to at most
# six gates of a region, one leaf level behind each gate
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
set trunk_quarters 2
set trunk_layers M6-M7

# Delay cells that even out the groups behind the gates (ps at SS)
set pad_cells {BUFx2_ASAP7_75t_L HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
set pad_delays {BUFx2_ASAP7_75t_L 25 HB1xp67_ASAP7_75t_L 31 HB2xp67_ASAP7_75t_L 43 HB3xp67_ASAP7_75t_L 56 HB4xp67_ASAP7_75t_L 69}
set balance_rounds 4
set balance_tolerance 4

# Memory trunk buffer beside the root, and one buffer at each memory
set memory_trunk_buffer BUFx16f_ASAP7_75t_L
set memory_clock_buffer BUFx24_ASAP7_75t_L

# Ring clock
set ring_root_buffer BUFx16f_ASAP7_75t_L

# Layer ranges of single nets are the router's own
if {[info exists ::env(RELAYOUT_HOOKS)]} {
  source $::env(RELAYOUT_HOOKS)
}
if {[info commands route_on_layers] eq ""} {
  error "route_on_layers is not defined: the router's hooks (RELAYOUT_HOOKS) were not read"
}

# Hold cells taken out on the routed database must leave this much hold
# slack (ps), and the last repair acts below the hub's budget at FF
set hold_recovery_margin 14
set hold_target 6

# Trial settings of a run record's experiment, over the ones above
if {[info exists ::env(RELAYOUT_TRIAL)]} {
  source $::env(RELAYOUT_TRIAL)
}
