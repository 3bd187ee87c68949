# Timing repair behind the clock trees of release 1.6, setup at SS and
# hold at SS and FF

source short/settings.tcl
load_stage 7_clock_tree 1 both
set_wire_rc -clock -layer $clock_wire_layer
set block [ord::get_db_block]

# The spare cells stay out of the repairs from here on, the flops too now
# that the chains and the tree have wired them
source short/spare_settings.tcl
puts "Spare cells marked: [mark_spares $block]"

# Port budgets now count from the registers' mean clock arrival
set ::clock_tree_built 1
read_sdc $func_sdc
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min

# The output ports' buffers keep their drive, which the hub's timing of
# the outputs counts on; hold repair would otherwise turn some into delay
# cells on estimates that routing does not bear out. The marks stay for
# the later stages' repairs and go in the final stage.
set output_buffers {}
foreach port [$block getBTerms] {
  if {[$port getIoType] ne "OUTPUT"} continue
  foreach iterm [[$port getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend output_buffers [$iterm getInst]
      [$iterm getInst] setDoNotTouch 1
    }
  }
}

repair_timing -setup -setup_margin $setup_margin

# Hold
# An input's minimum delay of 0 counts from the registers' mean early
# arrival, while its port register captures on its own late one, so every
# input misses hold by the clock's early-to-late spread and the hold time.
# The worst such paths are kept from before any repair.
set reports $flow_dir/reports
report_checks -path_delay min -from [all_inputs] -group_path_count 5 -fields {slew cap} -digits 1 \
  > $reports/8_input_hold_before.rpt
repair_hold

# Scan shift paths get their hold from the shift constraints, whose case
# analysis lets the scan inputs through
read_sdc $shift_sdc
repair_hold
read_sdc $func_sdc

detailed_placement
check_placement
estimate_parasitics -placement
source flow/report.tcl
report_stage 8_tree_repair
save_stage 8_tree_repair
