# Core utilization of release 1.6's fixed outline, at the floorplan and now

source signoff/checks/common.tcl
source signoff/checks/floorplan_16_targets.tcl

# The floorplan after the scan swap holds 1.6's scan-mapped netlist
set block [read_layout [input_file CHECK_START_DEF]]
set start [core_utilization $block]
set box [$block getCoreArea]
set start_core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

set memory_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set memory_area [expr {$memory_area + [master_area $block $master]}]
  }
}
set core_area [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]
set cell_area [expr {$start * $core_area - $memory_area}]

set block [read_layout [input_file CHECK_DEF]]
set now [core_utilization $block]
set box [$block getCoreArea]

lassign $utilization_band low high
figure "core area (um2)" [format "%.1f, %d sites by %d rows" $core_area $outline_sites $outline_rows]
figure "cells, memories (um2)" [format "%.1f, %.1f" $cell_area $memory_area]
figure "starting utilization" [format "%.2f%% (reported, within %.0f%% to %.0f%%)" [expr {100 * $start}] \
  [expr {100 * $low}] [expr {100 * $high}]]
figure "utilization of [file tail $::env(CHECK_DEF)]" [format "%.2f%%" [expr {100 * $now}]]

if {$start < $low || $start > $high} {
  fault [format "starting utilization %.2f%% lies outside %.0f%% to %.0f%%" [expr {100 * $start}] \
    [expr {100 * $low}] [expr {100 * $high}]]
}
if {$start_core ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
  fault "the core changed after the floorplan"
}

# The figure means something only on the fixed outline
set site [[lindex [$block getRows] 0] getSite]
if {[$box dx] != $outline_sites * [$site getWidth] || [$box dy] != $outline_rows * [$site getHeight]} {
  fault [format "the core is %.3f x %.3f um, not %d sites by %d rows" [microns $block [$box dx]] \
    [microns $block [$box dy]] $outline_sites $outline_rows]
}

finish utilization_16
