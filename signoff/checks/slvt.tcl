# Share of SLVT cells

source signoff/checks/common.tcl

set limit 0.28

set block [read_layout [input_file CHECK_DEF]]
set cells 0
set counts [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [physical_only $master]} continue
  incr cells
  set flavour other
  regexp {_ASAP7_75t_(\w+)$} [$master getName] -> flavour
  dict incr counts $flavour
}
if {$cells == 0} {
  error "no cells"
}
set slvt [expr {[dict exists $counts SL] ? [dict get $counts SL] : 0}]
set share [expr {double($slvt) / $cells}]

figure "cells" $cells
dict for {flavour count} $counts {
  figure "  $flavour" $count
}
figure "SLVT share" [format "%.1f%% (at most %.0f%%)" [expr {100 * $share}] [expr {100 * $limit}]]

if {$share > $limit} {
  fault [format "%.1f%% of the cells are SLVT, over %.0f%%" [expr {100 * $share}] [expr {100 * $limit}]]
}

finish slvt
