# Unit of every placed cell, for the unit picture

source flow/settings.tcl

read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Units by name
# Synthesis keeps the unit's prefix on registers and memories only. Clock
# buffers go to the tree, and taps and fill are left out.
set units {
  u_input input
  u_tone_filter tone_filter
  u_pll pll
  u_interp interp
  {u_slice[0]} slice_0
  {u_slice[1]} slice_1
  {u_slice[2]} slice_2
  {u_slice[3]} slice_3
  u_history history
  u_ring ring
  u_ctrl control
}
set unit_of [dict create]
set open {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} continue
  if {[string match FILLER* [$inst getName]] || [string match TAP* [$master getName]]} continue
  set name [$inst getName]
  set plain [string map {\\ {}} $name]
  set unit ""
  dict for {prefix label} $units {
    if {[string first "$prefix." $plain] == 0} {
      set unit $label
      break
    }
  }
  if {$unit eq ""} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
        set unit clock_tree
      }
    }
  }
  if {$unit eq ""} {
    lappend open $inst
  } else {
    dict set unit_of $name $unit
  }
}

# Gates by their neighbours
# A gate without a prefix takes the unit that most of its neighbours on
# signal nets of up to 16 pins have, wave by wave from the registers.
# Wider nets (enables, the phase to the slices) would pull whole slices
# into the PLL or the control unit.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
    set pins [$net getITerms]
    if {[llength $pins] > 16} continue
    foreach pin $pins {
      set other [$pin getInst]
      if {$other ne $inst} {
        lappend found [$other getName]
      }
    }
  }
  return $found
}
set links [dict create]
foreach inst $open {
  dict set links [$inst getName] [neighbours $inst]
}
set wave 0
while {[llength $open] && $wave < 100} {
  set decided {}
  set left {}
  foreach inst $open {
    set votes [dict create]
    foreach other [dict get $links [$inst getName]] {
      if {[dict exists $unit_of $other]} {
        set label [dict get $unit_of $other]
        if {$label ne "clock_tree"} {
          dict incr votes $label
        }
      }
    }
    if {[dict size $votes]} {
      set ranked [lsort -integer -decreasing -stride 2 -index 1 [lsort -stride 2 $votes]]
      lappend decided [$inst getName] [lindex $ranked 0]
    } else {
      lappend left $inst
    }
  }
  if {![llength $decided]} break
  foreach {name label} $decided {
    dict set unit_of $name $label
  }
  set open $left
  incr wave
}
puts "Unit map: [dict size $unit_of] cells placed in units after $wave waves, [llength $open] left without one"

# Cell outlines in um, one line a cell
set out [open $::env(UNIT_MAP) w]
set die [$block getDieArea]
puts $out [format "die %.3f %.3f %.3f %.3f" [expr {double([$die xMin]) / $dbu}] [expr {double([$die yMin]) / $dbu}] \
  [expr {double([$die xMax]) / $dbu}] [expr {double([$die yMax]) / $dbu}]]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[[$inst getMaster] isBlock]} {
    set label "memory"
  } elseif {[dict exists $unit_of $name]} {
    set label [dict get $unit_of $name]
  } else {
    continue
  }
  set box [$inst getBBox]
  puts $out [format "%s %.3f %.3f %.3f %.3f" $label [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
    [expr {double([$box xMax]) / $dbu}] [expr {double([$box yMax]) / $dbu}]]
}
close $out

# Cells per unit
set count [dict create]
dict for {name label} $unit_of {
  dict incr count $label
}
dict for {label cells} $count {
  puts [format "  %-12s %6d" $label $cells]
}
