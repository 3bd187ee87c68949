# Scan flops in place of the plain ones, SLVT at the multipliers' operands

source short/settings.tcl
load_stage 2_pdn 0

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SDFH has more pins than DFFHQN, so the database can't swap the master in
# place: each flop is built anew under its own name. D, CLK and QN keep
# their nets and the scan enable is new; the scan input is joined when the
# chains are stitched after placement.
set swapped 0
set operands 0
foreach inst [$block getInsts] {
  set twin [scan_twin $inst]
  if {$twin eq ""} continue
  set name [$inst getName]
  if {[is_operand $name]} {
    set readers [llength [[[$inst findITerm QN] getNet] getITerms]]
    set twin [lindex $operand_flops [expr {$readers > $operand_fanout}]]
    incr operands
  }
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $scan_enable
  incr swapped
}

# Flops left out: the synchronizers, and any without a scan twin
set left {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} continue
  lappend left "[$inst getName] [$master getName]"
}
puts "Scan swap: $swapped flops, $operands of them operand registers in SLVT, [llength $left] left out"
set report [open $flow_dir/reports/scan_swap.rpt w]
puts $report [join $left \n]
close $report

save_stage 3_scan_swap
