# Scan chains for the shift simulation: index, length, inversion

source signoff/checks/common.tcl

set block [read_layout [input_file CHECK_DEF]]
set list [open $::env(CHECK_CHAINS) w]
for {set index 0} {$index < 8} {incr index} {
  set trace [trace_chain $block $index]
  if {[lindex $trace 0] ne "ok"} {
    fault "chain $index is broken: [lindex $trace 1]"
    continue
  }
  lassign $trace status flops inversions

  # SDFH has only QN, so each flop inverts
  set parity [expr {([llength $flops] + $inversions) % 2}]
  puts $list "$index [llength $flops] $parity"
  figure "chain $index" "[llength $flops] flops, inverting: $parity"
}
close $list

finish chains
