# Aspect ratio of the outline, height over width

source signoff/checks/common.tcl

set target 1.4
set tolerance 0.05

set block [read_layout [input_file CHECK_DEF]]
set die [$block getDieArea]
set core [$block getCoreArea]
set die_aspect [expr {double([$die dy]) / [$die dx]}]
set core_aspect [expr {double([$core dy]) / [$core dx]}]

figure "outline (um)" [format "%.3f x %.3f" [microns $block [$die dx]] [microns $block [$die dy]]]
figure "outline aspect" [format "%.3f (%.2f +- %.0f%%)" $die_aspect $target [expr {100 * $tolerance}]]
figure "core aspect" [format "%.3f" $core_aspect]

if {abs($die_aspect / $target - 1) > $tolerance} {
  fault [format "the outline's aspect %.3f is more than %.0f%% off %.2f" $die_aspect [expr {100 * $tolerance}] $target]
}

finish aspect
