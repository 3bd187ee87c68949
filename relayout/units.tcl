# Unit of every cell, by the membership rule of release 1.2
#
# A cell belongs to the unit whose name it carries. Some registers follow
# their data instead: the core control's configuration registers go with
# the unit that reads them, the input stage's final sum goes with the tone
# path, and each delay line's read data goes with its slice, while its
# pointers stay by the memory's pins as the delay-line control. Gates
# without a unit name take the unit of most of their neighbours, wave by
# wave from the registers, as the unit picture does.

set unit_patterns {
  u_input.u_tone.* tone_sum
  u_input.* input
  u_tone_filter.* tone_filter
  u_pll.* pll
  u_interp.* interp
  u_history.* history
  u_ring.* ring
  u_ctrl.* control
}
foreach slice {0 1 2 3} {
  lappend unit_patterns "u_slice\\\[$slice\\\].u_delay.read_data*" slice_$slice \
    "u_slice\\\[$slice\\\].u_delay.read_valid*" slice_$slice \
    "u_slice\\\[$slice\\\].u_delay.word_valid*" slice_$slice \
    "u_slice\\\[$slice\\\].u_delay.u_read_gate.*" slice_$slice \
    "u_slice\\\[$slice\\\].u_delay.*" delay_$slice \
    "u_slice\\\[$slice\\\].*" slice_$slice
}

# Configuration registers read by one unit, by the port that they drive.
# The delay setting goes to the input strip beside the four delay-line
# controls that read it. The squelch setting is read by all four slices'
# output registers and stays with the control.
set config_readers {
  cfg_delay input
  cfg_coef tone_filter
  cfg_gain_k pll
  cfg_lock_threshold pll
  cfg_lock_length pll
  cfg_frac_delay interp
  cfg_decimation history
  cfg_post history
  cfg_trigger_on_loss history
}

proc unit_by_name {name} {
  set plain [string map {\\ {}} $name]
  foreach {pattern unit} $::unit_patterns {
    if {[string match $pattern $plain]} {
      return $unit
    }
  }
  return ""
}

proc is_register {inst} {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    return 1
  }
  set name [$master getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name] || [string match ICG* $name]
    || [string match DHL* $name] || [string match DLL* $name]}]
}

proc is_placeable {inst} {
  set master [$inst getMaster]
  if {[$master getType] ni {CORE BLOCK}} {
    return 0
  }
  return [expr {![string match TAP* [$master getName]] && ![string match FILLER* [$master getName]]}]
}

# Unit of every placeable cell; clock tree cells are left out
proc unit_membership {block} {
  set unit_of [dict create]
  set open {}
  set readers [dict create]
  foreach inst [$block getInsts] {
    if {![is_placeable $inst]} continue
    set name [$inst getName]
    set unit [unit_by_name $name]
    if {$unit eq "control"} {
      foreach {prefix reader} $::config_readers {
        if {[string first "u_ctrl.$prefix" [string map {\\ {}} $name]] == 0} {
          set unit $reader
          dict incr readers "u_ctrl.$prefix -> $reader"
          break
        }
      }
    }
    if {$unit eq ""} {
      set clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK" && [$iterm isOutputSignal]} {
          set clock 1
        }
      }
      if {!$clock} {
        lappend open $inst
      }
    } else {
      dict set unit_of $name $unit
    }
  }
  dict for {rule count} $readers {
    puts "Membership: $rule ($count registers)"
  }

  # Gates by their neighbours on nets of up to 16 pins; wider nets such as
  # enables and the phase to the slices would pull whole slices along
  set links [dict create]
  foreach inst $open {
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
    dict set links [$inst getName] $found
  }
  set wave 0
  while {[llength $open] && $wave < 100} {
    set decided {}
    set left {}
    foreach inst $open {
      set votes [dict create]
      foreach other [dict get $links [$inst getName]] {
        if {[dict exists $unit_of $other]} {
          dict incr votes [dict get $unit_of $other]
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
    foreach {name unit} $decided {
      dict set unit_of $name $unit
    }
    set open $left
    incr wave
  }
  puts "Membership: [dict size $unit_of] cells in units after $wave waves, [llength $open] in none"
  return $unit_of
}
