# Abstract of the block for the hub

source short/views/common.tcl
read_db $final_db
set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set units [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set outline [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]

proc microns {value} {
  return [format %.3f [expr {double($value) / $::units}]]
}

proc rect_line {box} {
  return "RECT [join [lmap value $box { microns $value }]] ;"
}

proc box_list {box} {
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "the die starts at ([microns [$die xMin]] [microns [$die yMin]]), not at the origin"
}

# Pins
set pin_text {}
set pin_boxes {}
set supply_layers {}
set ports [lsort -dictionary -index 0 [lmap bterm [$block getBTerms] { list [$bterm getName] $bterm }]]
foreach port $ports {
  lassign $port name bterm
  set use [$bterm getSigType]
  if {$use ni {POWER GROUND}} {
    set use [expr {[[$bterm getNet] getSigType] eq "CLOCK" ? "CLOCK" : "SIGNAL"}]
  }
  set shapes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lappend shapes [list [$layer getRoutingLevel] [$layer getName] [box_list $box]]
      if {$use in {POWER GROUND}} {
        dict set supply_layers [$layer getName] [$layer getRoutingLevel]
      } else {
        dict lappend pin_boxes [$layer getName] [box_list $box]
      }
    }
  }
  if {![llength $shapes]} {
    error "port $name has no pin shape"
  }
  lappend pin_text "  PIN $name" \
    "    DIRECTION [$bterm getIoType] ;" \
    "    USE $use ;" \
    "    PORT"
  set last ""
  foreach shape [lsort -dictionary $shapes] {
    lassign $shape level layer box
    if {$layer ne $last} {
      lappend pin_text "      LAYER $layer ;"
      set last $layer
    }
    lappend pin_text "        [rect_line $box]"
  }
  lappend pin_text "    END" "  END $name"
}
if {[dict size $supply_layers] != 1} {
  error "the supply pins lie on [dict keys $supply_layers], not on one layer"
}
set supply_level [lindex [dict values $supply_layers] 0]

# The outline less some holes, as rectangles in slabs across one axis
proc free_rects {outline holes axis} {
  if {$axis eq "y"} {
    set swap {1 0 3 2}
    set outline [lmap i $swap { lindex $outline $i }]
    set holes [lmap hole $holes { lmap i $swap { lindex $hole $i } }]
  }
  lassign $outline left bottom right top
  set cuts [list $left $right]
  foreach hole $holes {
    lappend cuts [lindex $hole 0] [lindex $hole 2]
  }
  set cuts [lsort -integer -unique $cuts]
  set slabs {}
  foreach low [lrange $cuts 0 end-1] high [lrange $cuts 1 end] {
    set spans {}
    foreach hole $holes {
      lassign $hole x0 y0 x1 y1
      if {$x0 <= $low && $x1 >= $high} {
        lappend spans [list $y0 $y1]
      }
    }
    set free {}
    set from $bottom
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span y0 y1
      if {$y0 > $from} {
        lappend free [list $from $y0]
      }
      set from [expr {max($from, $y1)}]
    }
    if {$from < $top} {
      lappend free [list $from $top]
    }
    # A slab that frees the same spans as the one before widens it
    if {[llength $slabs] && [lindex $slabs end 2] eq $free} {
      lset slabs end 1 $high
    } else {
      lappend slabs [list $low $high $free]
    }
  }
  set rects {}
  foreach slab $slabs {
    lassign $slab low high free
    foreach span $free {
      lassign $span y0 y1
      set rect [list $low $y0 $high $y1]
      if {$axis eq "y"} {
        set rect [lmap i {1 0 3 2} { lindex $rect $i }]
      }
      lappend rects $rect
    }
  }
  return $rects
}

# Obstructions
# Every routing layer below the supply pins is covered, less a hole around
# each pin on it, one spacing wider than the pin on every side. M8 holds
# only the grid's straps under the M9 pins and is covered whole, so the hub
# reaches the block's supply on M9 alone.
set obs_text {}
foreach layer [$tech getLayers] {
  if {[$layer getType] ne "ROUTING" || [$layer getRoutingLevel] >= $supply_level} continue
  set name [$layer getName]
  set gap [$layer getSpacing]
  set holes {}
  if {[dict exists $pin_boxes $name]} {
    foreach box [dict get $pin_boxes $name] {
      lassign $box x0 y0 x1 y1
      lappend holes [list [expr {max($x0 - $gap, [$die xMin])}] [expr {max($y0 - $gap, [$die yMin])}] \
        [expr {min($x1 + $gap, [$die xMax])}] [expr {min($y1 + $gap, [$die yMax])}]]
    }
  }
  set across_x [free_rects $outline $holes x]
  set across_y [free_rects $outline $holes y]
  set rects [expr {[llength $across_y] < [llength $across_x] ? $across_y : $across_x}]
  # Near the pins the block has only minimum-width wires, and the wide
  # straps stand about 1 um inside the edge. The router takes a wide
  # obstruction as wide metal, whose spacing (0.072 um on M4 and M5) no
  # wire into a pin hole can keep, so these layers are given at the
  # minimum width.
  if {[llength $holes]} {
    lappend obs_text "    LAYER $name DESIGNRULEWIDTH [microns [$layer getWidth]] ;"
  } else {
    lappend obs_text "    LAYER $name ;"
  }
  foreach rect $rects {
    lappend obs_text "      [rect_line $rect]"
  }
}

# Only the mirror about the x axis is allowed: a mirror about the y axis
# would swap the symbol edges and move the M9 pins off the hub's pitch
set handle [open $views_dir/$design.lef w]
puts $handle [join [list \
  "# pnc abstract for the hub, written by short/views/lef.tcl from the final layout" \
  "VERSION 5.8 ;" \
  "BUSBITCHARS \"\[\]\" ;" \
  "DIVIDERCHAR \"/\" ;" \
  "UNITS" \
  "  DATABASE MICRONS $units ;" \
  "END UNITS" \
  "" \
  "MACRO $design" \
  "  CLASS BLOCK ;" \
  "  FOREIGN $design 0 0 ;" \
  "  ORIGIN 0 0 ;" \
  "  SIZE [microns [$die dx]] BY [microns [$die dy]] ;" \
  "  SYMMETRY X ;" \
  {*}$pin_text \
  "  OBS" \
  {*}$obs_text \
  "  END" \
  "END $design" \
  "" \
  "END LIBRARY"] \n]
close $handle
