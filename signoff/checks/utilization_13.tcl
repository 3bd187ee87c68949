# Core utilization of release 1.3's fixed outline, at the floorplan and now

source signoff/checks/common.tcl
source signoff/checks/floorplan_13_targets.tcl

set block [read_layout [input_file CHECK_START_DEF]]
set start [core_utilization $block]
set box [$block getCoreArea]
set start_core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

set block [read_layout [input_file CHECK_DEF]]
set now [core_utilization $block]
set box [$block getCoreArea]

figure "core area (um2)" [format "%.1f" [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]]
figure "starting utilization" [format "%.2f%% (%.2f%% +- %.1f)" [expr {100 * $start}] \
  [expr {100 * $target_utilization}] [expr {100 * $utilization_tolerance}]]
figure "utilization of [file tail $::env(CHECK_DEF)]" [format "%.2f%%" [expr {100 * $now}]]

if {abs($start - $target_utilization) > $utilization_tolerance} {
  fault [format "starting utilization %.2f%% is more than %.1f points off %.2f%%" \
    [expr {100 * $start}] [expr {100 * $utilization_tolerance}] [expr {100 * $target_utilization}]]
}
if {$start_core ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
  fault "the core changed after the floorplan"
}

finish utilization_13
