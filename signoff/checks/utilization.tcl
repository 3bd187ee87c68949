# Core utilization by cells and memories, at the floorplan and now

source signoff/checks/common.tcl

set target 0.56
set tolerance 0.01

set block [read_layout [input_file CHECK_START_DEF]]
set start [core_utilization $block]
set box [$block getCoreArea]
set start_core [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]

set block [read_layout [input_file CHECK_DEF]]
set now [core_utilization $block]
set box [$block getCoreArea]

figure "core area (um2)" [format "%.1f" [expr {[microns $block [$box dx]] * [microns $block [$box dy]]}]]
figure "starting utilization" [format "%.1f%% (%.0f%% +- %.0f)" [expr {100 * $start}] [expr {100 * $target}] [expr {100 * $tolerance}]]
figure "utilization of [file tail $::env(CHECK_DEF)]" [format "%.1f%%" [expr {100 * $now}]]

if {abs($start - $target) > $tolerance} {
  fault [format "starting utilization %.1f%% is more than %.0f points off %.0f%%" \
    [expr {100 * $start}] [expr {100 * $tolerance}] [expr {100 * $target}]]
}
if {$start_core ne [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]} {
  fault "the core changed after the floorplan"
}

finish utilization
