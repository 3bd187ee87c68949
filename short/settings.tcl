# Layout settings of release 1.6, on top of the shared ones

source flow/settings.tcl
source short/libraries.tcl

# Outline
# Fixed counts for 65% starting utilization of release 1.1's scan-mapped
# cells, the spare cells and the memories, not sized from the netlist: one
# more row or site would break the die area limit
set core_sites 1604
set core_rows 449

# Memories
# The four delay memories stand in one column behind the input strip, each
# in the middle of its slice's quarter of the core's height, so the 2.3 um
# between two of them is keep-out. The history memory stands under the
# north edge, west of the middle, with its pins facing the ring node.
set west_strip 9.18
set macro_halo_y 1.16

# Units and their regions
source relayout/units.tcl
source short/regions.tcl

# Global placement
# The target density must lie above the fullest region's fill, or the
# placer spreads that region's cells against its fence
set place_density 0.76

# Scan flops
# At 1.125 GHz every flop keeps its LVT twin, as in releases 1.0 to 1.3
set operand_patterns {}
set operand_flops {}
set operand_fanout 8

proc is_operand {name} {
  set plain [string map {\\ {}} $name]
  foreach pattern $::operand_patterns {
    if {[string match $pattern $plain]} {
      return 1
    }
  }
  return 0
}

# Clock tree of clk
# Release 1.2's design: root and centre buffers of the trunk, one branch
# buffer a region, and the leaves. Every clock gate takes one size that can
# drive its leaf buffers without a root buffer of its own.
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

# The memories' trunk buffer, and each memory's clock buffer, which drives
# the wire to the memory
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
