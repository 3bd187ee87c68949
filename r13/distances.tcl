# Distances of the floorplan's long connections, and the slack of the
# paths along them, on a placed or routed layout

source r13/settings.tcl
set stage $::env(REPORT_STAGE)
load_stage $stage 1 both
set ::clock_tree_built 1
read_sdc $func_sdc
if {[file exists $flow_dir/$stage.spef]} {
  read_spef -corner slow $flow_dir/$stage.spef
  read_spef -corner fast $flow_dir/$stage.spef
} else {
  estimate_parasitics -placement
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc place_of {iterm} {
  lassign [$iterm getAvgXY] found x y
  return [list [expr {$x / double($::dbu)}] [expr {$y / double($::dbu)}]]
}
proc span {a b} {
  lassign $a x1 y1
  lassign $b x2 y2
  return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}
proc is_buffer {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match BUF* $name] || [string match HB* $name]}]
}
proc is_register {inst} {
  set name [[$inst getMaster] getName]
  return [expr {[string match DFF* $name] || [string match SDF* $name]}]
}

# The register output that drives a pin, back through buffers and delay
# cells, or the driving cell's output where logic comes first
proc source_of {iterm} {
  while 1 {
    set net [$iterm getNet]
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver $other
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    if {![is_buffer $inst]} {
      return $driver
    }
    set iterm [$inst findITerm A]
  }
}

# The register inputs that a pin drives, forward through buffers
proc sinks_of {iterm} {
  set found {}
  set front [list [$iterm getNet]]
  while {[llength $front]} {
    set next {}
    foreach net $front {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} continue
        set inst [$other getInst]
        if {[is_buffer $inst]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend found $other
        }
      }
    }
    set front $next
  }
  return $found
}

proc pin_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}
proc setup_slack {pins} {
  set worst 1e9
  foreach pin $pins {
    set slack [get_property [get_pins $pin] slack_max]
    if {$slack ne "" && $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}
proc report_line {label longest from to slack} {
  puts [format "%-34s %6.1f um  %-44s -> %-44s  setup %6.1f ps" $label $longest $from $to $slack]
}

# Delay memories: writes from the strip, reads into each slice
set memories {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_128x64"} continue
  regexp {u_slice\\?\[(\d+)\\?\]} [$inst getName] -> slice
  dict set memories $slice $inst
}
foreach slice [lsort [dict keys $memories]] {
  set inst [dict get $memories $slice]
  set write {0 "" ""}
  set read {0 "" ""}
  set write_pins {}
  set read_pins {}
  foreach iterm [$inst getITerms] {
    set name [[$iterm getMTerm] getName]
    if {[$iterm getNet] eq "NULL"} continue
    if {[regexp {^(wdata_in|waddr_in|wmask_in|wen_in)} $name]} {
      set source [source_of $iterm]
      if {$source eq ""} continue
      lappend write_pins [pin_name $iterm]
      set length [span [place_of $source] [place_of $iterm]]
      if {$length > [lindex $write 0]} {
        set write [list $length [pin_name $source] [pin_name $iterm]]
      }
    } elseif {[string match rdata_out* $name]} {
      foreach sink [sinks_of $iterm] {
        lappend read_pins [pin_name $sink]
        set length [span [place_of $iterm] [place_of $sink]]
        if {$length > [lindex $read 0]} {
          set read [list $length [pin_name $iterm] [pin_name $sink]]
        }
      }
    }
  }
  report_line "slice $slice write, strip to memory" {*}$write [setup_slack $write_pins]
  report_line "slice $slice read, memory to slice" {*}$read [setup_slack $read_pins]
}

# Advance enable register to the memories' enables
set adv [$block findInst {u_ctrl.adv_q$_SDFF_PP0_}]
if {$adv eq "NULL"} {
  foreach inst [$block getInsts] {
    if {[string match {u_ctrl.adv_q*} [$inst getName]]} {
      set adv $inst
    }
  }
}
set adv_q [$adv findITerm QN]
if {$adv_q eq "NULL"} {
  set adv_q [$adv findITerm Q]
}
set farthest {0 "" ""}
set enable_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![regexp {^(wen_in|ren_in|ce_in|we_in)$} [[$iterm getMTerm] getName]]} continue
    lappend enable_pins [pin_name $iterm]
    set length [span [place_of $adv_q] [place_of $iterm]]
    if {$length > [lindex $farthest 0]} {
      set farthest [list $length [pin_name $adv_q] [pin_name $iterm]]
    }
  }
}
report_line "adv_q to a memory enable" {*}$farthest [setup_slack $enable_pins]

# Phase registers of the interpolator to the slices' table index registers
set farthest {0 "" ""}
set index_pins {}
foreach inst [$block getInsts] {
  if {![regexp {u_slice\\?\[\d+\\?\]\.index_(even|odd)} [$inst getName]] || ![is_register $inst]} continue
  set d [$inst findITerm D]
  set source [source_of $d]
  if {$source eq ""} continue
  lappend index_pins [pin_name $d]
  set length [span [place_of $source] [place_of $d]]
  if {$length > [lindex $farthest 0]} {
    set farthest [list $length [pin_name $source] [pin_name $d]]
  }
}
report_line "phase to a table index register" {*}$farthest [setup_slack $index_pins]
