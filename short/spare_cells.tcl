# Spare cell groups in every unit region, for metal-only changes

source short/settings.tcl
source short/spare_settings.tcl
load_stage 4_global_place 0

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}
proc to_dbu {value} {
  return [expr {round($value * $::dbu)}]
}
proc inside {x y boxes} {
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    if {$x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2} {
      return 1
    }
  }
  return 0
}
proc centre {inst} {
  set box [$inst getBBox]
  return [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
}
proc logic_cell {master} {
  return [expr {![$master isBlock] && [$master getType] ni {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}}]
}

# Cell area and scan flops by region
set cell_area [dict create]
set scan_flops {}
set placed 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![logic_cell $master]} continue
  incr placed
  lassign [centre $inst] x y
  dict for {region boxes} $region_boxes {
    if {[inside $x $y $boxes]} {
      dict set cell_area $region [expr {([dict exists $cell_area $region] ? [dict get $cell_area $region] : 0.0) \
        + [microns [$master getWidth]] * [microns [$master getHeight]]}]
      break
    }
  }
  if {[string match SDFH* [$master getName]]} {
    lappend scan_flops [list $x $y [[$inst findITerm SE] getNet]]
  }
}

# The scan enable has been buffered by the placement's repair, so each
# spare flop takes the scan enable net of the scan flop nearest to it
proc scan_enable_near {x y} {
  set best ""
  foreach flop $::scan_flops {
    lassign $flop fx fy net
    set distance [expr {abs($fx - $x) + abs($fy - $y)}]
    if {$best eq "" || $distance < [lindex $best 0]} {
      set best [list $distance $net]
    }
  }
  return [lindex $best 1]
}

# Spread points
# A region's groups are shared among its boxes by area, and each box gets
# a grid of about square cells with a point in the middle of each. A last
# grid row that is not full spreads its points over the whole width.
proc spread_points {boxes count} {
  set areas [lmap box $boxes { lassign $box x1 y1 x2 y2; expr {($x2 - $x1) * ($y2 - $y1)} }]
  set total [tcl::mathop::+ {*}$areas]
  set shares [lmap area $areas { expr {int(floor($count * $area / $total))} }]
  set left [expr {$count - [tcl::mathop::+ {*}$shares]}]
  set remainders {}
  for {set index 0} {$index < [llength $areas]} {incr index} {
    set exact [expr {$count * [lindex $areas $index] / $total}]
    lappend remainders [list $index [expr {$exact - floor($exact)}]]
  }
  foreach entry [lrange [lsort -real -decreasing -index 1 $remainders] 0 [expr {$left - 1}]] {
    set index [lindex $entry 0]
    lset shares $index [expr {[lindex $shares $index] + 1}]
  }
  set points {}
  foreach box $boxes share $shares {
    if {$share == 0} continue
    lassign $box x1 y1 x2 y2
    set width [expr {$x2 - $x1}]
    set height [expr {$y2 - $y1}]
    set columns [expr {max(1, min($share, round(sqrt($share * $width / $height))))}]
    set rows [expr {int(ceil($share / double($columns)))}]
    for {set row 0} {$row < $rows} {incr row} {
      set across [expr {min($columns, $share - $row * $columns)}]
      for {set column 0} {$column < $across} {incr column} {
        lappend points [list [expr {$x1 + ($column + 0.5) * $width / $across}] [expr {$y1 + ($row + 0.5) * $height / $rows}]]
      }
    }
  }
  return $points
}

# Placement rows by their height in the core
set site_width [microns [[[lindex [$block getRows] 0] getSite] getWidth]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set rows_at [dict create]
foreach row [$block getRows] {
  dict lappend rows_at [[$row getBBox] yMin] $row
}
proc row_at {x y} {
  foreach row [dict get $::rows_at [to_dbu $y]] {
    set box [$row getBBox]
    if {[to_dbu $x] >= [$box xMin] && [to_dbu $x] < [$box xMax]} {
      return $row
    }
  }
  error [format "no placement row at (%.3f, %.3f)" $x $y]
}

# Groups
# The unit regions and their groups are gone after global placement, and
# a group made again for the spares alone would keep every other cell out
# of its region when legalizing. The spares join no group: each group is
# laid out in rows of at most spare_row_width round its spread point, well
# inside the region, and legalizing moves them only a little.
set clock_net [[$block findBTerm clk] getNet]
set core [$block getCoreArea]
set core_y [microns [$core yMin]]
set counts [dict create]
set spare_area 0.0
dict for {region groups} $spare_groups {
  set index 0
  foreach point [spread_points [dict get $region_boxes $region] $groups] {
    lassign $point x y
    set name ${spare_prefix}_${region}_$index
    set cells {}
    dict for {level master} $spare_ties {
      set tie [odb::dbInst_create $block [$db findMaster $master] ${name}_tie${level}0]
      set net [odb::dbNet_create $block ${name}_tie$level]
      foreach iterm [$tie getITerms] {
        if {[$iterm isOutputSignal]} {
          $iterm connect $net
        }
      }
      dict set tie_nets $level $net
      lappend cells $tie
      dict incr counts "$region tie$level"
    }
    foreach {kind master count level} $spare_kinds {
      for {set number 0} {$number < $count} {incr number} {
        set inst [odb::dbInst_create $block [$db findMaster $master] ${name}_$kind$number]
        if {[[$inst getMaster] isSequential]} {
          [$inst findITerm D] connect [dict get $tie_nets $level]
          [$inst findITerm SE] connect [scan_enable_near $x $y]
          [$inst findITerm CLK] connect $clock_net
        } else {
          foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
              $iterm connect [dict get $tie_nets $level]
            }
          }
        }
        lappend cells $inst
        dict incr counts "$region $kind"
      }
    }

    # Rows of the group, the flop first
    set cells [lsort -command {apply {{a b} {
      expr {[[$b getMaster] getWidth] - [[$a getMaster] getWidth]}
    }}} $cells]
    set lines {{}}
    set used 0.0
    foreach inst $cells {
      set width [microns [[$inst getMaster] getWidth]]
      if {$used > 0 && $used + $width > $spare_row_width} {
        lappend lines {}
        set used 0.0
      }
      lset lines end [concat [lindex $lines end] $inst]
      set used [expr {$used + $width}]
    }
    set line_y [expr {$core_y + round(($y - $core_y) / $row_height - [llength $lines] / 2.0) * $row_height}]
    foreach line $lines {
      set line_width [tcl::mathop::+ {*}[lmap inst $line { microns [[$inst getMaster] getWidth] }]]
      set row [row_at $x $line_y]
      set origin [microns [[$row getBBox] xMin]]
      set cell_x [expr {$origin + round(($x - $line_width / 2 - $origin) / $site_width) * $site_width}]
      foreach inst $line {
        $inst setOrient [$row getOrient]
        $inst setLocation [to_dbu $cell_x] [to_dbu $line_y]
        $inst setPlacementStatus PLACED
        set cell_x [expr {$cell_x + [microns [[$inst getMaster] getWidth]]}]
        set spare_area [expr {$spare_area + [microns [[$inst getMaster] getWidth]] * $row_height}]
        # The flops are marked after the tree, see mark_spares
        if {![[$inst getMaster] isSequential]} {
          $inst setDoNotTouch 1
        }
      }
      set line_y [expr {$line_y + $row_height}]
    }
    puts [format "Spare group %-16s at (%5.1f, %5.1f), %d cells in %d rows" $name $x $y [llength $cells] [llength $lines]]
    incr index
  }
}

# Summary by region and kind
set kinds [concat [lmap {level master} $spare_ties { string cat tie $level }] \
  [lmap {kind master count level} $spare_kinds { set kind }]]
set total_area [tcl::mathop::+ {*}[dict values $cell_area]]
puts [format "%-8s %6s %6s%s %6s" region groups share [join [lmap kind $kinds { format %6s $kind }] ""] cells]
set total 0
dict for {region groups} $spare_groups {
  set sum 0
  set line {}
  foreach kind $kinds {
    set count [expr {[dict exists $counts "$region $kind"] ? [dict get $counts "$region $kind"] : 0}]
    append line [format %6d $count]
    incr sum $count
  }
  puts [format "%-8s %6d %5.1f%%%s %6d" $region $groups [expr {100 * [dict get $cell_area $region] / $total_area}] $line $sum]
  incr total $sum
}
puts [format "Spare cells: %d in %d groups, %.1f um2, %.2f%% of %d placed cells" $total \
  [tcl::mathop::+ {*}[dict values $spare_groups]] $spare_area [expr {100.0 * $total / ($placed + $total)}] [expr {$placed + $total}]]

save_stage 4_spare_cells
