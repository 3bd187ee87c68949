# Scan chains stitched by placement

source short/settings.tcl
load_stage 4_spare_cells 0

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Clock port behind a clock pin, through the clock gates
proc clock_source {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq ""} break
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set term [$inst findITerm $input]
    if {$term eq "NULL"} break
    set net [$term getNet]
  }
  return ""
}

# The clock gate that drives a flop, or nothing for an ungated one
proc clock_gate {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] getName]
    }
  }
  return ""
}

# Scan flops of each clock, with their centres and clock gates
set flops [dict create clk {} ring_clk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock [clock_source [[$inst findITerm CLK] getNet]]
  if {![dict exists $flops $clock]} {
    error "scan flop [$inst getName] is clocked from '$clock'"
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict lappend flops $clock [list $inst $x $y [clock_gate [[$inst findITerm CLK] getNet]]]
}

# Order within one stripe of the core: up its west half and down its east
# half, so that the chain starts and ends near the scan ports on the south
# edge. The flops behind one clock gate stay together, on the half that
# holds most of them, because neighbours on different gates see the skew
# between two branches of the tree and need hold cells on the scan input.
proc stripe_order {members} {
  set members [lsort -integer -index 1 $members]
  set middle [lindex $members [expr {[llength $members] / 2}] 1]
  set top [tcl::mathfunc::max {*}[lmap member $members { lindex $member 2 }]]
  set groups [dict create]
  foreach member $members {
    dict lappend groups [lindex $member 3] $member
  }
  set order {}
  dict for {gate group} $groups {
    set west [llength [lmap member $group { if {[lindex $member 1] >= $middle} continue; set member }]]
    set placed {}
    foreach member $group {
      set y [lindex $member 2]
      lappend placed [list [lindex $member 0] [expr {2 * $west >= [llength $group] ? $y : 2 * $top - $y}]]
    }
    set along [lmap member $placed { lindex $member 1 }]
    lappend order [list [expr {[tcl::mathop::+ {*}$along] / double([llength $along])}] [lsort -integer -index 1 $placed]]
  }
  set chain {}
  foreach entry [lsort -real -index 0 $order] {
    foreach member [lindex $entry 1] {
      lappend chain [lindex $member 0]
    }
  }
  return $chain
}

# Chains 0 to 6 share the core clock's flops in stripes of equal count from
# west to east, and chain 7 takes every ring flop
set chains {}
set core [lsort -integer -index 1 [dict get $flops clk]]
set count [llength $core]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set first [expr {$chain * $count / $scan_chains_core}]
  set last [expr {($chain + 1) * $count / $scan_chains_core - 1}]
  lappend chains [stripe_order [lrange $core $first $last]]
}
lappend chains [stripe_order [dict get $flops ring_clk]]

# Stitching
# Each scan input takes the previous flop's QN, so the chains invert at
# every stage. The scan output is gated by the scan enable, so that it
# stays low in functional mode.
set report [open $flow_dir/reports/scan_chains.rpt w]
set index 0
foreach members $chains {
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $members {
    foreach pattern $sync_patterns {
      if {[string match $pattern [$inst getName]]} {
        error "synchronizer flop [$inst getName] is in chain $index"
      }
    }
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
    puts $report "$index [$inst getName]"
  }

  set port [$block findBTerm "scan_out\[$index\]"]
  set port_net [$port getNet]
  foreach iterm [$port_net getITerms] {
    set tie [$iterm getInst]
    if {[string match TIE* [[$tie getMaster] getName]]} {
      odb::dbInst_destroy $tie
    }
  }
  set gate [odb::dbInst_create $block [$db findMaster AND2x2_ASAP7_75t_L] "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm Y] connect $port_net
  set box [[lindex $members end] getBBox]
  $gate setLocation [$box xMin] [$box yMin]
  $gate setPlacementStatus PLACED

  puts "Scan chain $index: [llength $members] flops, from [[lindex $members 0] getName] to [[lindex $members end] getName]"
  incr index
}
close $report

save_stage 5_scan_stitch
