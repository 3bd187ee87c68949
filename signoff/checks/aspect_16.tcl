# Aspect ratio of release 1.6's core, height over width

source signoff/checks/common.tcl
source signoff/checks/floorplan_16_targets.tcl

set block [read_layout [input_file CHECK_DEF]]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dy]) / [$die dx]}]
set core_aspect [expr {double([$core dy]) / [$core dx]}]

figure "core (um)" [format "%.3f x %.3f" [microns $block [$core dx]] [microns $block [$core dy]]]
figure "core aspect" [format "%.3f (%.3f +- %.0f%%)" $core_aspect $target_aspect [expr {100 * $aspect_tolerance}]]
figure "outline (um)" [format "%.3f x %.3f" [microns $block [$die dx]] [microns $block [$die dy]]]
figure "outline aspect" [format "%.3f" $die_aspect]

if {abs($core_aspect / $target_aspect - 1) > $aspect_tolerance} {
  fault [format "the core's aspect %.3f is more than %.0f%% off %.3f" $core_aspect [expr {100 * $aspect_tolerance}] $target_aspect]
}

finish aspect_16
