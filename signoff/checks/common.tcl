# Shared parts of the project's own layout checks

source flow/settings.tcl
if {[info exists ::env(CHECK_SETTINGS)] && $::env(CHECK_SETTINGS) ne ""} {
  source $::env(CHECK_SETTINGS)
}

set faults 0

proc fault {message} {
  global faults
  puts "  fault: $message"
  incr faults
}

proc figure {name value} {
  puts [format "  %-34s %s" $name $value]
}

# Last line of every check, and its exit code
proc finish {name} {
  global faults
  if {$faults == 0} {
    puts "CHECK $name: PASS"
    exit 0
  }
  puts "CHECK $name: FAIL, $faults [expr {$faults == 1 ? "fault" : "faults"}]"
  exit 1
}

proc input_file {variable} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    error "$variable is not set"
  }
  set path $::env($variable)
  if {![file exists $path]} {
    error "$variable: $path does not exist"
  }
  return $path
}

# A layout from its DEF; one read at a time, so a second read replaces the
# first
proc read_layout {def} {
  global tech_lef cell_lefs memory_lefs
  set db [ord::get_db]
  if {[$db getTech] eq "NULL"} {
    read_lef $tech_lef
    foreach lef [concat $cell_lefs $memory_lefs] {
      read_lef $lef
    }
  }
  if {[$db getChip] ne "NULL"} {
    odb::dbChip_destroy [$db getChip]
  }
  read_def $def
  return [ord::get_db_block]
}

proc microns {block value} {
  return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

# Instance names as the RTL spells them
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

# Taps, fill and decoupling cells hold no logic
proc physical_only {master} {
  if {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL}} {
    return 1
  }
  return [string match -nocase {*DECAP*} [$master getName]]
}

proc master_area {block master} {
  return [expr {[microns $block [$master getWidth]] * [microns $block [$master getHeight]]}]
}

# Cell and macro area over the core area
proc core_utilization {block} {
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[physical_only $master]} continue
    set area [expr {$area + [master_area $block $master]}]
  }
  set core [$block getCoreArea]
  set core_area [expr {[microns $block [$core dx]] * [microns $block [$core dy]]}]
  return [expr {$area / $core_area}]
}

proc box_text {block box} {
  return [format "(%.3f %.3f) - (%.3f %.3f)" \
    [microns $block [$box xMin]] [microns $block [$box yMin]] \
    [microns $block [$box xMax]] [microns $block [$box yMax]]]
}

proc overlap {a b} {
  return [expr {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] &&
                [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]}]
}

# Buffers and inverters pass a signal on; hold buffers are buffers too
proc is_repeater {master} {
  return [regexp {^(BUF|HB\d|INV|CKINV)} [$master getName]]
}

proc is_inverter {master} {
  return [regexp {^(INV|CKINV)} [$master getName]]
}

proc is_flop {master} {
  return [expr {[$master isSequential] && ![$master isBlock] &&
                ![string match ICG* [$master getName]]}]
}

# The port or output pin that drives a net
proc net_driver {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc is_port {object} {
  return [string match *dbBTerm* $object]
}

proc input_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins $iterm
    }
  }
  return $pins
}

# The port behind a clock pin, through the tree and the clock gates
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return ""
    }
    if {[is_port $driver]} {
      return [$driver getName]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[is_repeater $master]} {
      set net [[lindex [input_pins $inst] 0] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Synchronizer instances of the RTL, as patterns of flat cell names. The
# RTL is walked from the top, one instance per statement; arrays become *.
proc synchronizer_patterns {} {
  set modules [dict create]
  foreach file $::env(RTL_FILES) {
    set handle [open $file]
    set text [read $handle]
    close $handle
    regsub -all {//[^\n]*} $text "" text
    regsub -all {/\*.*?\*/} $text "" text
    foreach {whole name} [regexp -all -inline {\mmodule\s+(\w+)} $text] {
      dict set modules $name $text
    }
  }
  set found {}
  set pending [list [list $::env(DESIGN) ""]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] module path
    set pending [lrange $pending 1 end]
    set text [dict get $modules $module]
    set statements [regexp -all -inline \
      {\m(\w+)\s*(?:#\s*\((?:[^()]|\([^()]*\))*\))?\s*(\w+)\s*(\[[^\]]*\])?\s*\(} $text]
    foreach {whole child instance range} $statements {
      if {![dict exists $modules $child]} continue
      set name [expr {$range eq "" ? $instance : "$instance\\\[*\\\]"}]
      set child_path [expr {$path eq "" ? $name : "$path.$name"}]
      if {$child in {pnc_sync pnc_reset_sync}} {
        lappend found $child_path
      } else {
        lappend pending [list $child $child_path]
      }
    }
  }
  return $found
}

# Scan chains are traced back from a scan output to its scan input: through
# buffers and inverters, the output gate, and each flop from QN to SI

# Back through repeaters to the next driver that is not one; returns the
# driver and the number of inversions on the way
proc back_through_repeaters {net} {
  set inversions 0
  while {1} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return [list $driver $inversions]
    }
    set master [[$driver getInst] getMaster]
    if {![is_repeater $master]} {
      return [list $driver $inversions]
    }
    if {[is_inverter $master]} {
      incr inversions
    }
    set net [[lindex [input_pins [$driver getInst]] 0] getNet]
    if {$net eq "NULL"} {
      return [list "" $inversions]
    }
  }
}

proc trace_chain {block index} {
  set flops {}
  set inversions 0
  set port [$block findBTerm "scan_out\[$index\]"]
  if {$port eq "NULL"} {
    return [list error "scan_out\[$index\] is missing"]
  }
  set net [$port getNet]
  set gates 0
  while {1} {
    lassign [back_through_repeaters $net] driver more
    incr inversions $more
    if {$driver eq ""} {
      return [list error "an undriven net after [llength $flops] flops"]
    }
    if {[is_port $driver]} {
      if {[$driver getName] ne "scan_in\[$index\]"} {
        return [list error "it starts at port [$driver getName]"]
      }
      return [list ok [lreverse $flops] $inversions]
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match SDFH* [$master getName]] && [[$driver getMTerm] getName] eq "QN"} {
      if {[lsearch -exact $flops $inst] >= 0} {
        return [list error "it loops at [plain_name $inst]"]
      }
      lappend flops $inst
      set net [[$inst findITerm SI] getNet]
      if {$net eq "NULL"} {
        return [list error "the scan input of [plain_name $inst] is open"]
      }
      continue
    }

    # The output gate: one input comes from scan_en, the other from the chain
    if {[llength $flops] == 0 && $gates == 0 && [string match AND2* [$master getName]]} {
      set next ""
      foreach pin [input_pins $inst] {
        lassign [back_through_repeaters [$pin getNet]] source
        if {$source ne "" && [is_port $source] && [$source getName] eq "scan_en"} continue
        set next [$pin getNet]
      }
      if {$next eq ""} {
        return [list error "its output gate [plain_name $inst] has no chain input"]
      }
      set net $next
      incr gates
      continue
    }
    return [list error "it passes through [plain_name $inst] ([$master getName])"]
  }
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}
