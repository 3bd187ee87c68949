# Floorplan of release 1.6: fixed outline, one delay memory column, pins,
# regions, scan chains and layers of a placed layout

source signoff/checks/common.tcl
source signoff/checks/floorplan_16_targets.tcl
source signoff/checks/floorplan_shared.tcl

# Settings
puts "Settings"
if {$core_sites != $outline_sites || $core_rows != $outline_rows} {
  fault "the settings give $core_sites sites by $core_rows rows, not the fixed $outline_sites by $outline_rows"
}
if {$macro_halo_x <= 0 || $macro_halo_y <= 0} {
  fault "the flow's keep-out around the memories is $macro_halo_x by $macro_halo_y um"
}
figure "keep-out around memories (um)" "$macro_halo_x beside, $macro_halo_y above and below"
figure "fixed core" "$outline_sites sites by $outline_rows rows from ($core_margin, $core_margin)"

# Starting utilization
# The floorplan after the scan swap holds 1.6's scan-mapped netlist
puts "Floorplan"
set block [read_layout [input_file CHECK_START_DEF]]
set start_utilization [core_utilization $block]
set start_core [$block getCoreArea]
set start_core [list [$start_core xMin] [$start_core yMin] [$start_core xMax] [$start_core yMax]]
lassign $utilization_band utilization_low utilization_high
figure "starting utilization" [format "%.2f%% (reported, within %.0f%% to %.0f%%)" [expr {100 * $start_utilization}] \
  [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
if {$start_utilization < $utilization_low || $start_utilization > $utilization_high} {
  fault [format "starting utilization %.2f%% lies outside %.0f%% to %.0f%%" [expr {100 * $start_utilization}] \
    [expr {100 * $utilization_low}] [expr {100 * $utilization_high}]]
}

# Outline
# Sites and rows are counted on the rows themselves, which the keep-outs
# cut into pieces: every row height of the core must hold a row, and the
# pieces must span the core's width.
set block [read_layout [input_file CHECK_DEF]]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
if {$start_core ne [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]} {
  fault "the core moved after the floorplan: [box_text $block $core]"
}

set rows [$block getRows]
if {![llength $rows]} {
  error "[file tail $::env(CHECK_DEF)] has no rows"
}
set site [[lindex $rows 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]
set margin [expr {round($core_margin * $dbu)}]
set core_wanted [list $margin $margin [expr {$margin + $outline_sites * $site_width}] \
  [expr {$margin + $outline_rows * $row_height}]]
set die_wanted [list 0 0 [expr {[lindex $core_wanted 2] + $margin}] [expr {[lindex $core_wanted 3] + $margin}]]

set row_levels [dict create]
set row_west [$core xMax]
set row_east [$core xMin]
foreach row $rows {
  set box [$row getBBox]
  if {[[$row getSite] getName] ne [$site getName]} {
    fault "row [$row getName] is on site [[$row getSite] getName], not [$site getName]"
  }
  if {([$box yMin] - [lindex $core_wanted 1]) % $row_height || ([$box xMin] - [lindex $core_wanted 0]) % $site_width} {
    fault "row [$row getName] at [box_text $block $box] is off the row and site grid"
  }
  dict set row_levels [$box yMin] 1
  set row_west [expr {min($row_west, [$box xMin])}]
  set row_east [expr {max($row_east, [$box xMax])}]
}
set row_count [dict size $row_levels]
set site_count [expr {($row_east - $row_west) / $site_width}]

set core_now [list [$core xMin] [$core yMin] [$core xMax] [$core yMax]]
set die_now [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set die_width [microns $block [$die dx]]
set die_height [microns $block [$die dy]]
set die_area [expr {$die_width * $die_height}]
figure "sites, rows" "$site_count, $row_count ($outline_sites, $outline_rows)"
figure "core (um)" [format "%s, %.3f x %.3f" [box_text $block $core] [microns $block [$core dx]] [microns $block [$core dy]]]
figure "die (um)" [format "%.3f x %.3f (%.3f x %.3f)" $die_width $die_height {*}$outline_die]
figure "die area (um2)" [format "%.1f (at most %.0f)" $die_area $die_area_limit]
if {$site_count != $outline_sites || $row_count != $outline_rows} {
  fault "the rows give $site_count sites by $row_count rows, not $outline_sites by $outline_rows"
}
if {$core_now ne $core_wanted} {
  fault [format "the core is %s, not from (%.2f %.2f) over %d sites and %d rows" [box_text $block $core] \
    $core_margin $core_margin $outline_sites $outline_rows]
}
if {$row_west != [$core xMin] || $row_east != [$core xMax]} {
  fault "the rows span x [microns $block $row_west] to [microns $block $row_east] um, not the core's width"
}
if {$die_now ne $die_wanted} {
  fault [format "the die is %.3f x %.3f um, not the core with %.2f um margins" $die_width $die_height $core_margin]
}
if {[$die dx] != round([lindex $outline_die 0] * $dbu) || [$die dy] != round([lindex $outline_die 1] * $dbu)} {
  fault [format "the die is %.3f x %.3f um, not %.3f x %.3f" $die_width $die_height {*}$outline_die]
}
if {$die_area > $die_area_limit} {
  fault [format "the die area %.1f um2 is over the limit of %.0f um2" $die_area $die_area_limit]
}

set core_aspect [expr {double([$core dy]) / [$core dx]}]
figure "core aspect" [format "%.3f (%.3f +- %.0f%%)" $core_aspect $target_aspect [expr {100 * $aspect_tolerance}]]
if {abs($core_aspect / $target_aspect - 1) > $aspect_tolerance} {
  fault [format "core aspect %.3f is more than %.0f%% off %.3f" $core_aspect [expr {100 * $aspect_tolerance}] $target_aspect]
}
figure "placed utilization" [format "%.2f%%" [expr {100 * [core_utilization $block]}]]

# Memories
puts "Memories"
set delay_memories [dict create]
set history_memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} continue
  switch [$master getName] {
    fakeregfile_64x64 {
      if {[regexp {u_slice\[(\d+)\]} [plain_name $inst] -> slice]} {
        dict set delay_memories $slice $inst
      } else {
        fault "delay memory [plain_name $inst] belongs to no slice"
      }
    }
    fakeram7_128x64 { lappend history_memories $inst }
    default { fault "unexpected macro [plain_name $inst] ([$master getName])" }
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "[plain_name $inst] is [$inst getPlacementStatus], not fixed"
  }
  set box [$inst getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "[plain_name $inst] at [box_text $block $box] leaves the core"
  }
}
if {[lsort [dict keys $delay_memories]] ne {0 1 2 3} || [llength $history_memories] != 1} {
  fault "delay memories of slices [lsort [dict keys $delay_memories]] and [llength $history_memories]\
    history memories, not slices 0 to 3 and one"
  finish floorplan_16
}

# A memory may move by less than a track pitch, so that its pins' centres
# lie on the M4 tracks and under the M5 tracks
proc track_grid {block layer axis} {
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer]]
  if {$grid eq "NULL"} {
    error "no $layer tracks"
  }
  set lines [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}]
  return [list [lindex $lines 0] [expr {[lindex $lines 1] - [lindex $lines 0]}]]
}
lassign [track_grid $block M5 x] track_x_origin track_x_pitch
lassign [track_grid $block M4 y] track_y_origin track_y_pitch

proc within_pitch {moved pitch} {
  return [expr {abs($moved) < $pitch}]
}

proc pins_off_track {inst} {
  global track_x_origin track_x_pitch track_y_origin track_y_pitch
  set off 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {($x - $track_x_origin) % $track_x_pitch || ($y - $track_y_origin) % $track_y_pitch} {
      incr off
    }
  }
  return $off
}

# Delay memories in one column behind the west strip, R0 with the pins
# west, slice j in the middle of the j-th quarter of the core's height from
# the south
set band [expr {double([$core dy]) / 4}]
set column_x [expr {[$core xMin] + round($west_strip * $dbu)}]
set column {}
foreach slice {0 1 2 3} {
  set inst [dict get $delay_memories $slice]
  set name [plain_name $inst]
  set box [$inst getBBox]
  lappend column [$box xMin]
  if {[$inst getOrient] ne "R0"} {
    fault "$name is [$inst getOrient], not R0"
  }
  set sides [pin_side $inst]
  if {[dict keys $sides] ne "west"} {
    fault "$name has pins facing [dict keys $sides], not only west"
  }
  set off [pins_off_track $inst]
  if {$off} {
    fault "$name has $off signal pins off the M4 or M5 tracks"
  }
  set band_south [expr {[$core yMin] + $slice * $band}]
  set band_north [expr {$band_south + $band}]
  if {[$box yMin] < $band_south || [$box yMax] > $band_north} {
    fault [format "%s at y %.3f to %.3f um leaves its band, y %.3f to %.3f" $name \
      [microns $block [$box yMin]] [microns $block [$box yMax]] [microns $block $band_south] [microns $block $band_north]]
  }
  set off_middle [expr {([$box yMin] + [$box yMax] - $band_south - $band_north) / 2}]
  if {![within_pitch $off_middle $track_y_pitch]} {
    fault [format "%s stands %.3f um off the middle of its band" $name [microns $block $off_middle]]
  }
  figure "slice $slice delay memory" [format "%s at %s, %.3f off the band's middle" \
    [$inst getOrient] [box_text $block $box] [microns $block $off_middle]]
}
if {[llength [lsort -unique $column]] > 1} {
  fault "the delay memories do not stand in one column: x = [lmap x $column { microns $block $x }] um"
}
if {![within_pitch [expr {[lindex $column 0] - $column_x}] $track_x_pitch]} {
  fault [format "the column stands at x = %.3f um, not within a track pitch of %.3f" \
    [microns $block [lindex $column 0]] [microns $block $column_x]]
}
figure "column (um)" [format "x %.3f (strip %.2f), band %.4f" [microns $block [lindex $column 0]] $west_strip \
  [microns $block $band]]

# The keep-outs of two neighbours close the gap between them to less than
# a row, so that no row piece stands between the memories. Aligning each
# memory to the tracks can widen a gap by up to a pitch.
set halo_x [expr {round($macro_halo_x * $dbu)}]
set halo_y [expr {round($macro_halo_y * $dbu)}]
set gaps {}
foreach lower {0 1 2} {
  set upper [expr {$lower + 1}]
  set gap [expr {[[[dict get $delay_memories $upper] getBBox] yMin] - [[[dict get $delay_memories $lower] getBBox] yMax]}]
  lappend gaps [format "%.3f" [microns $block $gap]]
  if {$gap - 2 * $halo_y >= $row_height} {
    fault [format "%.3f um between slices %d and %d lie outside both keep-outs, room for a row" \
      [microns $block [expr {$gap - 2 * $halo_y}]] $lower $upper]
  }
}
figure "gaps in the column (um)" [format "%s (keep-outs %.2f)" [join $gaps ", "] [expr {2 * $macro_halo_y}]]

# History memory under the north edge, its west keep-out against the
# column's east keep-out, pins east towards the ring node
set history [lindex $history_memories 0]
set name [plain_name $history]
set box [$history getBBox]
figure "history memory" "[$history getOrient] at [box_text $block $box]"
if {[$history getOrient] ne "MY"} {
  fault "$name is [$history getOrient], not MY"
}
set sides [pin_side $history]
if {[dict keys $sides] ne "east"} {
  fault "$name has pins facing [dict keys $sides], not only east"
}
set off [pins_off_track $history]
if {$off} {
  fault "$name has $off signal pins off the M4 or M5 tracks"
}
set gap [expr {[$core yMax] - [$box yMax]}]
if {$gap < 0 || ![within_pitch $gap $track_y_pitch]} {
  fault [format "$name stands %.3f um below the core's north edge, not within a track pitch" [microns $block $gap]]
}
set column_east [tcl::mathfunc::max {*}[lmap inst [dict values $delay_memories] { [$inst getBBox] xMax }]]
set west_wanted [expr {$column_east + 2 * round($macro_halo_x * $dbu)}]
if {![within_pitch [expr {[$box xMin] - $west_wanted}] $track_x_pitch]} {
  fault [format "$name starts at x = %.3f um, not at the column's keep-out (%.3f)" \
    [microns $block [$box xMin]] [microns $block $west_wanted]]
}
set middle [expr {([$core xMin] + [$core xMax]) / 2}]
if {[$box xMax] > $middle - round($history_gap * $dbu)} {
  fault [format "$name ends at x = %.3f um, within %.2f um of the middle" [microns $block [$box xMax]] $history_gap]
}

# Keep-outs: no row, no cell and no other memory within the keep-out of a
# memory. A global placement still has cells over the keep-outs, which
# the detailed placer moves onto the rows, so cells are judged only once
# most cells stand on a row and a site.
set off_rows 0
set placed_cells 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
  incr placed_cells
  lassign [$inst getLocation] x y
  if {($x - [$core xMin]) % $site_width || ($y - [$core yMin]) % $row_height} {
    incr off_rows
  }
}
set legal [expr {2 * $off_rows < $placed_cells}]
figure "placement" [format "%s, %d of %d cells off the rows and sites" \
  [expr {$legal ? "detailed" : "global"}] $off_rows $placed_cells]

set memories [concat [dict values $delay_memories] $history_memories]
set keepouts [dict create]
foreach inst $memories {
  set box [$inst getBBox]
  set keepout [odb::Rect]
  $keepout init [expr {[$box xMin] - $halo_x}] [expr {[$box yMin] - $halo_y}] \
    [expr {[$box xMax] + $halo_x}] [expr {[$box yMax] + $halo_y}]
  dict set keepouts $inst $keepout
}

set cells_over 0
dict for {inst keepout} $keepouts {
  set rows_inside 0
  foreach row [$block getRows] {
    if {[overlap [$row getBBox] $keepout]} {
      incr rows_inside
    }
  }
  if {$rows_inside} {
    fault "$rows_inside rows reach into the keep-out of [plain_name $inst]"
  }
  set cells {}
  foreach other [$block getInsts] {
    if {[[$other getMaster] isBlock] || ![$other isPlaced]} continue
    if {[overlap [$other getBBox] $keepout]} {
      lappend cells [plain_name $other]
    }
  }
  if {[llength $cells] && $legal} {
    fault "[llength $cells] cells in the keep-out of [plain_name $inst], such as [lindex $cells 0]"
  }
  incr cells_over [llength $cells]
  foreach other $memories {
    if {$other eq $inst} continue
    if {[overlap [$other getBBox] $keepout]} {
      fault "[plain_name $other] lies in the keep-out of [plain_name $inst]"
    }
  }
}
if {!$legal} {
  figure "cells over keep-outs" "$cells_over, judged after detailed placement"
}

# Routing keep-out on M5 over each memory's pin column
set m5_blockages {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M5"} {
    lappend m5_blockages $box
  }
}
foreach inst $memories {
  set open 0
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
    set pin [$iterm getBBox]
    set covered 0
    foreach box $m5_blockages {
      if {[$box xMin] <= [$pin xMin] && [$box xMax] >= [$pin xMax] &&
          [$box yMin] <= [$pin yMin] && [$box yMax] >= [$pin yMax]} {
        set covered 1
        break
      }
    }
    if {!$covered} {
      incr open
    }
  }
  if {$open} {
    fault "$open signal pins of [plain_name $inst] lie under no M5 routing keep-out"
  }
}
figure "M5 keep-outs" [llength $m5_blockages]

# Pins
# Side pins on the side layer, north and south pins on the top layer
puts "Pins"
set edge_layers [list west $pin_layer_side east $pin_layer_side north $pin_layer_top south $pin_layer_top]
set counts [dict create]
set layers [dict create]
set along [dict create]
set middle_pins {}
set ring_pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[[$bterm getNet] getSigType] in {POWER GROUND}} continue
  if {[llength [$bterm getBPins]] == 0} {
    fault "port $name has no pin"
    continue
  }
  set edge [pin_edge $block $bterm]
  set wanted ""
  dict for {side patterns} $port_edges {
    if {[matches_any $name $patterns]} {
      set wanted $side
    }
  }
  if {$wanted eq ""} {
    fault "port $name has no edge in the plan"
    continue
  } elseif {$edge ne $wanted} {
    fault "port $name is on the $edge edge, not $wanted"
  }
  dict incr counts $edge
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      dict incr layers $layer
      if {$layer ne [dict get $edge_layers $wanted]} {
        fault "port $name on the $wanted edge is on $layer, not [dict get $edge_layers $wanted]"
      }
    }
  }
  set box [$bterm getBBox]
  if {$edge in {west east}} {
    dict lappend along $edge [list [$box yMin] [$box yMax] $name]
  } elseif {$edge in {north south}} {
    dict lappend along $edge [list [$box xMin] [$box xMax] $name]
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  if {$name in {rst_n adv_en clk}} {
    lappend middle_pins $x
  } elseif {[string match ring_* $name]} {
    lappend ring_pins $x
  }
}
figure "ports by edge" $counts
figure "ports by layer" $layers

# No two pins of an edge touch, and the side pins stay within the core's
# height
dict for {edge spans} $along {
  set spans [lsort -integer -index 0 $spans]
  foreach previous [lrange $spans 0 end-1] next [lrange $spans 1 end] {
    if {[lindex $next 0] <= [lindex $previous 1]} {
      fault "ports [lindex $previous 2] and [lindex $next 2] touch on the $edge edge"
    }
  }
  if {$edge in {west east}} {
    set south [lindex $spans 0 0]
    set north [lindex $spans end 1]
    if {$south < [$core yMin] || $north > [$core yMax]} {
      fault [format "the %s pins span y %.3f to %.3f um, beyond the core" $edge \
        [microns $block $south] [microns $block $north]]
    }
  }
}

# Clock, advance enable and core reset in the middle of the north edge, the
# ring ports east of them
if {[llength $middle_pins] != 3 || ![llength $ring_pins]} {
  fault "[llength $middle_pins] of rst_n, adv_en and clk and [llength $ring_pins] ring ports found"
} else {
  set reach [expr {round($middle_pin_reach * $dbu)}]
  set west_pin [::tcl::mathfunc::min {*}$middle_pins]
  set east_pin [::tcl::mathfunc::max {*}$middle_pins]
  figure "rst_n, adv_en, clk at x (um)" [format "%.3f to %.3f (middle %.3f +- %.1f)" \
    [microns $block $west_pin] [microns $block $east_pin] [microns $block $middle] $middle_pin_reach]
  figure "ring ports at x (um)" [format "%.3f to %.3f" [microns $block [::tcl::mathfunc::min {*}$ring_pins]] \
    [microns $block [::tcl::mathfunc::max {*}$ring_pins]]]
  if {$west_pin < $middle - $reach || $east_pin > $middle + $reach} {
    fault [format "rst_n, adv_en and clk span x %.3f to %.3f um, beyond %.1f um of the middle" \
      [microns $block $west_pin] [microns $block $east_pin] $middle_pin_reach]
  }
  if {[::tcl::mathfunc::min {*}$ring_pins] <= $east_pin} {
    fault "a ring port stands west of rst_n, adv_en or clk"
  }
}

check_lanes $block

# Regions
# Each box inside the core, on no other box and on no memory; keep-outs
# may reach into a box. The density is the cells' area over the box less
# the keep-outs.
puts "Regions"
proc keepout_area {box keepouts} {
  lassign $box x1 y1 x2 y2
  set xs [list $x1 $x2]
  set ys [list $y1 $y2]
  set clipped {}
  foreach keepout $keepouts {
    lassign $keepout u1 v1 u2 v2
    set u1 [expr {max($u1, $x1)}]
    set v1 [expr {max($v1, $y1)}]
    set u2 [expr {min($u2, $x2)}]
    set v2 [expr {min($v2, $y2)}]
    if {$u1 < $u2 && $v1 < $v2} {
      lappend clipped [list $u1 $v1 $u2 $v2]
      lappend xs $u1 $u2
      lappend ys $v1 $v2
    }
  }
  set xs [lsort -integer -unique $xs]
  set ys [lsort -integer -unique $ys]
  set area 0.0
  foreach xa [lrange $xs 0 end-1] xb [lrange $xs 1 end] {
    foreach ya [lrange $ys 0 end-1] yb [lrange $ys 1 end] {
      foreach keepout $clipped {
        lassign $keepout u1 v1 u2 v2
        if {$xa >= $u1 && $xb <= $u2 && $ya >= $v1 && $yb <= $v2} {
          set area [expr {$area + double($xb - $xa) * ($yb - $ya)}]
          break
        }
      }
    }
  }
  return $area
}

set boxes {}
dict for {region list} $region_boxes {
  foreach box $list {
    if {[llength $box] != 4} {
      fault "region $region has a box of [llength $box] numbers"
      continue
    }
    lassign [lmap value $box { expr {round($value * $dbu)} }] x1 y1 x2 y2
    if {$x1 >= $x2 || $y1 >= $y2} {
      fault "region $region has an empty box {$box}"
      continue
    }
    if {$x1 < [$core xMin] || $y1 < [$core yMin] || $x2 > [$core xMax] || $y2 > [$core yMax]} {
      fault "region $region: box {$box} leaves the core"
    }
    lappend boxes [list $region $x1 $y1 $x2 $y2 $box]
  }
}
for {set i 0} {$i < [llength $boxes]} {incr i} {
  lassign [lindex $boxes $i] region x1 y1 x2 y2 text
  foreach second [lrange $boxes [expr {$i + 1}] end] {
    lassign $second other u1 v1 u2 v2 other_text
    if {$x1 < $u2 && $u1 < $x2 && $y1 < $v2 && $v1 < $y2} {
      fault "region $region: box {$text} overlaps region $other's box {$other_text}"
    }
  }
  foreach inst $memories {
    set memory [$inst getBBox]
    if {$x1 < [$memory xMax] && [$memory xMin] < $x2 && $y1 < [$memory yMax] && [$memory yMin] < $y2} {
      fault "region $region: box {$text} overlaps [plain_name $inst]"
    }
  }
}

proc value_or {dictionary key default} {
  if {[dict exists $dictionary $key]} {
    return [dict get $dictionary $key]
  }
  return $default
}

set keepout_boxes [lmap keepout [dict values $keepouts] {
  list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]
}]
set cell_area [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$inst isPlaced] || [physical_only $master]} continue
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0}]
  foreach entry $boxes {
    lassign $entry region x1 y1 x2 y2
    if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
      dict set cell_area $region [expr {[value_or $cell_area $region 0.0] + [master_area $block $master]}]
      break
    }
  }
}

puts [format "  %-8s %5s %10s %10s %10s %8s" region boxes "box um2" "free um2" "cell um2" density]
foreach region [dict keys $region_boxes] {
  set area 0.0
  set free 0.0
  set count 0
  foreach entry $boxes {
    lassign $entry name x1 y1 x2 y2
    if {$name ne $region} continue
    set box_area [expr {double($x2 - $x1) * ($y2 - $y1)}]
    set area [expr {$area + $box_area}]
    set free [expr {$free + $box_area - [keepout_area [list $x1 $y1 $x2 $y2] $keepout_boxes]}]
    incr count
  }
  set cells [value_or $cell_area $region 0.0]
  set scale [expr {double($dbu) * $dbu}]
  puts [format "  %-8s %5d %10.1f %10.1f %10.1f %7.1f%%" $region $count [expr {$area / $scale}] \
    [expr {$free / $scale}] $cells [expr {$free > 0 ? 100 * $cells * $scale / $free : 0}]]
}

check_chains $block $chain_tolerance
check_layers $block $::env(CHECK_DEF)

finish floorplan_16
