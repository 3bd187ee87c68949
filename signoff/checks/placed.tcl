# Constraints, memories and supplies of a placed stage's database

source signoff/checks/common.tcl

set database [input_file CHECK_DB]
foreach lib $libs {
  read_liberty $lib
}
read_db $database
set block [ord::get_db_block]
puts [file tail $database]

# Constraints that match nothing
# Every object query of the SDC is watched while it is read; one that finds
# nothing, unless asked to be quiet, is a fault.
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_registers} {
  rename $command ::watched_$command
  proc $command {args} [string map [list COMMAND $command] {
    set found [::watched_COMMAND {*}$args]
    if {[llength $found] == 0 && "-quiet" ni $args} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}
proc read_mode {sdc} {
  set ::unmatched {}
  read_sdc $sdc
  foreach query $::unmatched {
    fault "[file tail $sdc]: the query '$query' matches nothing"
  }
  figure "empty queries in [file tail $sdc]" [llength $::unmatched]
}

set modes $::env(CHECK_SDC)
read_mode [lindex $modes 0]

# A pin by the name that timing reports give it
proc find_pin {block name} {
  set slash [string last / $name]
  set cell [string range $name 0 [expr {$slash - 1}]]
  foreach spelling [list $cell [string map {[ \\[ ] \\]} $cell]] {
    set inst [$block findInst $spelling]
    if {$inst ne "NULL"} {
      return [$inst findITerm [string range $name [expr {$slash + 1}] end]]
    }
  }
  return NULL
}

# Unconstrained endpoints and the other timing checks
# The scan inputs stay open until the chains are stitched after placement,
# so an open SI pin is the only endpoint that may go unconstrained.
sta::with_output_to_variable report { check_setup -verbose }
set findings [dict create]
set heading ""
foreach line [split $report \n] {
  if {[string trim $line] eq ""} continue
  if {![string match " *" $line]} {
    set heading [string trim $line]
    dict set findings $heading {}
  } else {
    dict lappend findings $heading [string trim $line]
  }
}
set open_scan_inputs 0
dict for {heading items} $findings {
  if {[string match "*unconstrained endpoints*" $heading]} {
    set left {}
    foreach pin $items {
      set iterm [find_pin $block $pin]
      if {$iterm ne "NULL" && [[$iterm getMTerm] getName] eq "SI" && [$iterm getNet] eq "NULL"} {
        incr open_scan_inputs
      } else {
        lappend left $pin
      }
    }
    if {[llength $left]} {
      fault "[llength $left] unconstrained endpoints, such as [lrange $left 0 2]"
    }
  } else {
    regsub {^Warning: } $heading "" heading
    fault "$heading [lrange $items 0 2]"
  }
}
figure "open scan inputs, left out" $open_scan_inputs

# The other modes replace the clocks but keep the first mode's exceptions,
# so only their queries are judged here
foreach sdc [lrange $modes 1 end] {
  read_mode $sdc
}

# Memories: fixed, inside the core, on no row, apart
set core [$block getCoreArea]
set rows [$block getRows]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
figure "memories" [llength $macros]
if {[llength $macros] != 5} {
  fault "[llength $macros] memories, not 5"
}
foreach inst $macros {
  set name [plain_name $inst]
  set box [$inst getBBox]
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fault "$name is [$inst getPlacementStatus], not fixed"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
      [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fault "$name at [box_text $block $box] leaves the core"
  }
  foreach row $rows {
    if {[overlap [$row getBBox] $box]} {
      fault "$name lies on row [$row getName]"
      break
    }
  }
  foreach other $macros {
    if {$other ne $inst && [overlap [$other getBBox] $box]} {
      fault "$name overlaps [plain_name $other]"
    }
  }
}

# Supplies: every supply pin on a supply net, and each grid in one piece
set open_supplies [dict create]
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      dict lappend open_supplies [[$inst getMaster] getName] "[plain_name $inst]/[[$iterm getMTerm] getName]"
    }
  }
}
dict for {master pins} $open_supplies {
  fault "[llength $pins] supply pins of $master cells are on no supply net, such as [lindex $pins 0]"
}
foreach supply {VDD VSS} {
  set net [$block findNet $supply]
  if {$net eq "NULL"} {
    fault "no net $supply"
    continue
  }
  if {[catch {check_power_grid -net $supply -floorplanning}]} {
    fault "the $supply grid is not in one piece"
  }
}

finish placed
