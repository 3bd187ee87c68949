# Pin access trial: one delay memory and its part of the input strip,
# routed alone on the placed layout
#
# Every signal net that touches slice 0's delay memory, and every net whose
# pins all lie in slice 0's quarter of the core west of the memory's east
# keep-out, is routed; the other nets are taken out of a scratch copy of the
# database. The clock is left out, since its tree is not built yet.

source short/settings.tcl
load_stage 6_detail_place 0
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set reports $flow_dir/reports
set trial [expr {[info exists ::env(TRIAL_NAME)] ? $::env(TRIAL_NAME) : "pin_trial"}]

set memory ""
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64" && [regexp {^u_slice\\?\[0\\?\]} [$inst getName]]} {
    set memory $inst
  }
}
if {$memory eq ""} {
  error "slice 0's delay memory was not found"
}
set memory_box [$memory getBBox]
set band [expr {round($core_rows * 0.27 / 4 * $dbu)}]
set core_box [$block getCoreArea]
set x1 [$core_box xMin]
set y1 [$core_box yMin]
set x2 [expr {[$memory_box xMax] + round($macro_halo_x * $dbu)}]
set y2 [expr {[$core_box yMin] + $band}]
puts [format "Trial box: (%.3f, %.3f) to (%.3f, %.3f)" [expr {$x1 / double($dbu)}] [expr {$y1 / double($dbu)}] \
  [expr {$x2 / double($dbu)}] [expr {$y2 / double($dbu)}]]

proc inside {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {!$found} {
    set box [[$iterm getInst] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  return [expr {$x >= $::x1 && $x <= $::x2 && $y >= $::y1 && $y <= $::y2}]
}

# Nets kept and nets taken out. The spare cells are marked against
# changes, which this scratch copy lifts.
foreach inst [$block getInsts] {
  $inst setDoNotTouch 0
}
set kept 0
set memory_nets 0
set removed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  set on_memory 0
  set all_inside [expr {[llength [$net getBTerms]] == 0}]
  foreach iterm [$net getITerms] {
    if {[$iterm getInst] eq $memory} {
      set on_memory 1
    }
    if {![inside $iterm]} {
      set all_inside 0
    }
  }
  set clock [expr {[$net getSigType] eq "CLOCK" || [$net getName] eq "clk"}]
  if {!$clock && ($on_memory || $all_inside)} {
    incr kept
    incr memory_nets $on_memory
  } else {
    lappend removed $net
  }
}
foreach net $removed {
  odb::dbNet_destroy $net
}
set pins 0
foreach iterm [$memory getITerms] {
  if {[[$iterm getMTerm] getSigType] eq "SIGNAL" && [$iterm getNet] ne "NULL"} {
    incr pins
  }
}
puts "Trial nets: $kept kept, $memory_nets of them on the memory's $pins connected signal pins, [llength $removed] taken out"

global_route -congestion_report_file $reports/${trial}_congestion.rpt -verbose
detailed_route -output_drc $reports/${trial}_drc.rpt -bottom_routing_layer $bottom_layer \
  -top_routing_layer $top_layer -verbose 1

# Each of the memory's connected pins must carry a routed wire
set unrouted {}
foreach iterm [$memory getITerms] {
  if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} continue
  set net [$iterm getNet]
  if {$net eq "NULL"} continue
  if {[$net getWire] eq "NULL"} {
    lappend unrouted [[$iterm getMTerm] getName]
  }
}
set faults 0
set handle [open $reports/${trial}_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match violation* $line]} {
    incr faults
  }
}
close $handle
puts "Trial result: $faults routing faults, [llength $unrouted] of $pins memory pins without a wire"
if {[llength $unrouted]} {
  puts "Unrouted: [lrange $unrouted 0 20]"
}
write_db $flow_dir/$trial.odb
write_def $flow_dir/$trial.def
