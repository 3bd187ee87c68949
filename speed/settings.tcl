# Layout settings of release 1.4, on top of the shared ones

source flow/settings.tcl
source speed/libraries.tcl

# Outline of releases 1.0 to 1.2, fixed rather than sized from the netlist
set core_sites 1788
set core_rows 501

# Units and their regions
source relayout/units.tcl
source speed/regions.tcl

# Scan flops
# The operand registers of the multipliers (sine and cosine, the symbols
# read from the delay lines, the filter's coefficients and the PLL's and
# interpolator's operands) launch the longest paths at 800 ps, through a
# QN that fans out to a row of partial products. They take the SLVT twin,
# and those that drive eight pins or more the next size up.
set operand_patterns {
  u_slice*.sin_* u_slice*.cos_* u_slice*.u_delay.read_data*
  u_ctrl.cfg_coef* u_ctrl.cfg_gain_k* u_ctrl.cfg_frac_delay*
  u_pll.u_detect0.* u_pll.u_detect2_mag.* u_interp.u_stage1.*
}
set operand_flops {SDFHx2_ASAP7_75t_SL SDFHx3_ASAP7_75t_SL}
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
