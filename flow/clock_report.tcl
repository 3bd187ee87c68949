# Structure and insertion delay of the clock trees

source flow/settings.tcl
if {[info exists ::env(REPORT_SETTINGS)] && $::env(REPORT_SETTINGS) ne ""} {
  source $::env(REPORT_SETTINGS)
}

# Layout and parasitics
# REPORT_DB names a database (.odb) or a DEF; REPORT_SPEF, if set, the
# extracted parasitics that go with it, else the placement estimate is used
define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
if {![info exists ::env(REPORT_DB)] || ![file exists $::env(REPORT_DB)]} {
  error "REPORT_DB must name an existing database or DEF"
}
set layout $::env(REPORT_DB)
if {[file extension $layout] eq ".odb"} {
  read_db $layout
} else {
  read_lef $tech_lef
  foreach lef [concat $cell_lefs $memory_lefs] {
    read_lef $lef
  }
  read_def $layout
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
  set parasitics [file tail $::env(REPORT_SPEF)]
  read_spef -corner slow $::env(REPORT_SPEF)
  read_spef -corner fast $::env(REPORT_SPEF)
} else {
  set parasitics "placement estimate"
  set_wire_rc -clock -layer $clock_wire_layer
  estimate_parasitics -placement
}

set out stdout
if {[info exists ::env(REPORT_OUT)] && $::env(REPORT_OUT) ne ""} {
  set out [open $::env(REPORT_OUT) w]
}

proc line {args} {
  puts $::out [join $args ""]
}

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc microns {value} {
  return [expr {double($value) / $::dbu}]
}

proc stats {values {digits 1}} {
  if {![llength $values]} {
    return "-"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%.${digits}f / %.${digits}f / %.${digits}f" [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc mean {values} {
  if {![llength $values]} {
    return 0.0
  }
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# Centre of an instance pin, or of a port's first shape
proc pin_point {object} {
  if {[string match *dbBTerm* $object]} {
    set box [[lindex [$object getBPins] 0] getBBox]
  } else {
    set box [[$object getInst] getBBox]
  }
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc distance {a b} {
  return [microns [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]]
}

# Early and late arrival of the rising clock at a pin, at one corner
proc arrival {clock pin corner} {
  with_output_to_variable text { report_arrival -scene $corner -digits 3 [get_pins $pin] }
  if {![regexp "\\($clock \\^\\) r (\[-0-9.\]+):(\[-0-9.\]+)" $text -> early late]} {
    return ""
  }
  return [list $early $late]
}

# Tree walk
# From the clock port down through buffers, inverters and clock gates. A
# stage is one cell of the tree, gates included; a sink hangs at the stage
# of the cell that drives it.
proc walk {clock} {
  global block
  set port [$block findBTerm $clock]
  set cells {}
  set sinks {}
  set others {}
  set pending [list [list [$port getNet] 0 $port]]
  while {[llength $pending]} {
    lassign [lindex $pending 0] net stage driver
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set name [$master getName]
      set pin "[plain [$inst getName]]/[[$iterm getMTerm] getName]"
      if {[$master isBlock]} {
        lappend sinks [list memory $pin $stage $driver $iterm]
      } elseif {[string match ICG* $name] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend cells [list gate $inst [expr {$stage + 1}] $driver]
        lappend pending [list [[$inst findITerm GCLK] getNet] [expr {$stage + 1}] $inst]
      } elseif {[$master isSequential]} {
        lappend sinks [list register $pin $stage $driver $iterm]
      } elseif {[regexp {^(BUF|INV|CKINV)} $name]} {
        lappend cells [list [expr {[string match *INV* $name] ? "inverter" : "buffer"}] $inst [expr {$stage + 1}] $driver]
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [list [$output getNet] [expr {$stage + 1}] $inst]
          }
        }
      } else {
        lappend others $pin
      }
    }
  }
  return [list $cells $sinks $others]
}

line "Clock trees of $layout"
line "Parasitics: $parasitics"
line ""
set core [$block getCoreArea]
line [format "Core %.2f x %.2f um" [microns [$core dx]] [microns [$core dy]]]
line "Clock wires estimated as $clock_wire_layer (set_wire_rc -clock), routed on $clock_layers"
line "Tree cells allowed: root $clock_root_buffer; buffers [join $clock_buffers {, }]"
line ""

foreach clock {clk ring_clk} {
  lassign [walk $clock] cells sinks others
  set port [$block findBTerm $clock]
  set port_point [pin_point $port]
  line "== $clock"
  line [format "Port at (%.2f, %.2f)" [microns [lindex $port_point 0]] [microns [lindex $port_point 1]]]
  if {![llength [lmap cell $cells { if {[lindex $cell 0] eq "gate"} continue; set cell }]]} {
    error "$clock has no tree in $layout"
  }

  # Root and stages
  set root ""
  foreach cell $cells {
    lassign $cell kind inst stage
    if {$stage == 1} {
      set root $inst
      line [format "Root: %s (%s) at (%.2f, %.2f), %.1f um from the port" [plain [$inst getName]] \
        [[$inst getMaster] getName] [microns [lindex [pin_point [$inst findITerm A]] 0]] \
        [microns [lindex [pin_point [$inst findITerm A]] 1]] [distance $port_point [pin_point [$inst findITerm A]]]]
    }
  }
  set stages [lsort -integer -unique [lmap cell $cells { lindex $cell 2 }]]
  set depths [lmap sink $sinks { if {[lindex $sink 0] ne "register"} continue; lindex $sink 2 }]
  line [format "Stages from the port to a register: %d to %d" \
    [tcl::mathfunc::min {*}$depths] [tcl::mathfunc::max {*}$depths]]

  # Arrival at every tree cell's input and output, and at every sink
  set timed [dict create]
  foreach cell $cells {
    lassign $cell kind inst stage driver
    set name [plain [$inst getName]]
    set input [expr {$kind eq "gate" ? "CLK" : "A"}]
    set output [expr {$kind eq "gate" ? "GCLK" : "Y"}]
    foreach corner {slow fast} {
      dict set timed $name $corner in [arrival $clock $name/$input $corner]
      dict set timed $name $corner out [arrival $clock $name/$output $corner]
    }
  }
  set sink_arrivals [dict create]
  foreach sink $sinks {
    lassign $sink kind pin
    foreach corner {slow fast} {
      dict set sink_arrivals $pin $corner [arrival $clock $pin $corner]
    }
  }

  # Cells by stage, with the mean delay of the stage's cell and of the
  # wire that feeds it (late arrivals)
  line ""
  line "Cells by stage; delay in and wire before, late, means (ps): SS, FF"
  line [format "%-5s %-44s %8s %14s %14s" stage cells sinks "cell SS / FF" "wire SS / FF"]
  foreach stage $stages {
    set masters [dict create]
    set cell_delays {slow {} fast {}}
    set wire_delays {slow {} fast {}}
    foreach cell $cells {
      lassign $cell kind inst cell_stage driver
      if {$cell_stage != $stage} continue
      dict incr masters [[$inst getMaster] getName]
      set name [plain [$inst getName]]
      foreach corner {slow fast} {
        set arrival_in [lindex [dict get $timed $name $corner in] 1]
        set arrival_out [lindex [dict get $timed $name $corner out] 1]
        if {$arrival_in eq "" || $arrival_out eq ""} continue
        dict lappend cell_delays $corner [expr {$arrival_out - $arrival_in}]
        if {[string match *dbBTerm* $driver]} {
          set before 0.0
        } else {
          set before [lindex [dict get $timed [plain [$driver getName]] $corner out] 1]
        }
        dict lappend wire_delays $corner [expr {$arrival_in - $before}]
      }
    }
    set registers 0
    foreach sink $sinks {
      if {[lindex $sink 2] == $stage} {
        incr registers
      }
    }
    set text [join [lmap {master count} $masters { string cat "$count " [regsub {_ASAP7_75t_\w+} $master ""] }] ", "]
    line [format "%-5d %-44s %8d %6.1f / %5.1f %6.1f / %5.1f" $stage $text $registers \
      [mean [dict get $cell_delays slow]] [mean [dict get $cell_delays fast]] \
      [mean [dict get $wire_delays slow]] [mean [dict get $wire_delays fast]]]
  }
  set leaf_wires {slow {} fast {}}
  foreach sink $sinks {
    lassign $sink kind pin stage driver
    if {[string match *dbBTerm* $driver]} continue
    foreach corner {slow fast} {
      set at [lindex [dict get $sink_arrivals $pin $corner] 1]
      set before [lindex [dict get $timed [plain [$driver getName]] $corner out] 1]
      if {$at ne "" && $before ne ""} {
        dict lappend leaf_wires $corner [expr {$at - $before}]
      }
    }
  }
  line [format "%-5s %-44s %8s %14s %6.1f / %5.1f" sinks "wire from the last cell" "" "" \
    [mean [dict get $leaf_wires slow]] [mean [dict get $leaf_wires fast]]]
  if {[llength $others]} {
    line "Other loads of the clock: [llength $others] ([join [lrange $others 0 4] {, }])"
  }

  # Clock gates: stage, registers behind them and the stages after them
  set gates {}
  foreach cell $cells {
    if {[lindex $cell 0] eq "gate"} {
      lappend gates [lindex $cell 1]
    }
  }
  if {[llength $gates]} {
    line ""
    set behind [dict create]
    set depth_behind [dict create]
    set gate_stage [dict create]
    foreach cell $cells {
      if {[lindex $cell 0] eq "gate"} {
        dict set gate_stage [plain [[lindex $cell 1] getName]] [lindex $cell 2]
      }
    }
    # Each cell's gate, by way of its driver
    set owner [dict create]
    foreach cell $cells {
      lassign $cell kind inst stage driver
      set name [plain [$inst getName]]
      if {$kind eq "gate"} {
        dict set owner $name $name
      } elseif {![string match *dbBTerm* $driver] && [dict exists $owner [plain [$driver getName]]]} {
        dict set owner $name [dict get $owner [plain [$driver getName]]]
      }
    }
    foreach sink $sinks {
      lassign $sink kind pin stage driver
      if {[string match *dbBTerm* $driver]} continue
      set driver_name [plain [$driver getName]]
      if {![dict exists $owner $driver_name]} continue
      set gate [dict get $owner $driver_name]
      dict incr behind $gate
      dict set depth_behind $gate [expr {$stage - [dict get $gate_stage $gate]}]
    }
    set ungated 0
    foreach sink $sinks {
      lassign $sink kind pin stage driver
      if {$kind ne "register"} continue
      if {[string match *dbBTerm* $driver] || ![dict exists $owner [plain [$driver getName]]]} {
        incr ungated
      }
    }
    set gate_stages [dict values $gate_stage]
    line [format "Clock gates: %d (%s), at stage %s; registers behind each %s; cells from gate to register %s" \
      [llength $gates] [join [lsort -unique [lmap gate $gates { [$gate getMaster] getName }]] ", "] \
      [join [lsort -integer -unique $gate_stages] ", "] [stats [dict values $behind] 0] \
      [join [lsort -integer -unique [dict values $depth_behind]] ", "]]
    line "Registers on no gate: $ungated"
    line [format "%-56s %5s %9s %16s %12s" gate stage registers "at (um)" "SS / FF out"]
    foreach gate [lsort -dictionary [dict keys $gate_stage]] {
      set inst [$block findInst $gate]
      if {$inst eq "NULL"} {
        foreach candidate $gates {
          if {[plain [$candidate getName]] eq $gate} {
            set inst $candidate
          }
        }
      }
      set point [pin_point [$inst findITerm GCLK]]
      line [format "%-56s %5d %9d %16s %5.1f / %5.1f" $gate [dict get $gate_stage $gate] \
        [expr {[dict exists $behind $gate] ? [dict get $behind $gate] : 0}] \
        [format "(%.1f, %.1f)" [microns [lindex $point 0]] [microns [lindex $point 1]]] \
        [lindex [dict get $timed $gate slow out] 1] [lindex [dict get $timed $gate fast out] 1]]
    }
  }

  # Leaf cells: those that drive registers
  set fanout [dict create]
  set leaf_master [dict create]
  foreach sink $sinks {
    lassign $sink kind pin stage driver
    if {$kind ne "register" || [string match *dbBTerm* $driver]} continue
    dict incr fanout [plain [$driver getName]]
    dict set leaf_master [plain [$driver getName]] [[$driver getMaster] getName]
  }
  set by_master [dict create]
  dict for {name master} $leaf_master {
    dict lappend by_master $master [dict get $fanout $name]
  }
  line ""
  line "Leaf cells (drive registers): [dict size $fanout]; fanout min / mean / max by master"
  dict for {master counts} $by_master {
    line [format "  %-24s %5d  %s" $master [llength $counts] [stats $counts]]
  }
  set buckets [dict create]
  foreach count [dict values $fanout] {
    set bucket [expr {$count <= 4 ? "1-4" : $count <= 8 ? "5-8" : $count <= 16 ? "9-16" : $count <= 32 ? "17-32" : "33+"}]
    dict incr buckets $bucket
  }
  line "  fanout histogram: [join [lmap bucket {1-4 5-8 9-16 17-32 33+} { string cat $bucket ": " [expr {[dict exists $buckets $bucket] ? [dict get $buckets $bucket] : 0}] }] {, }]"

  # Routed clock wire by layer
  set lengths [dict create]
  set nets {}
  foreach cell $cells {
    foreach iterm [[lindex $cell 1] getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  lappend nets [$port getNet]
  set shape [odb::dbShape]
  foreach net $nets {
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set shapes [odb::dbWireShapeItr]
    $shapes begin $wire
    while {[$shapes next $shape]} {
      if {[$shape isVia]} continue
      dict incr lengths [[$shape getTechLayer] getName] [expr {max([$shape getDX], [$shape getDY])}]
    }
  }
  line ""
  if {[dict size $lengths]} {
    set total [tcl::mathop::+ {*}[dict values $lengths]]
    line [format "Routed clock wire: %.0f um; %s" [microns $total] \
      [join [lmap layer [lsort [dict keys $lengths]] { format "%s %.0f%%" $layer [expr {100.0 * [dict get $lengths $layer] / $total}] }] ", "]]
  } else {
    line "Routed clock wire: none, the layout is not routed"
  }

  # Insertion at the registers and the memories' clock pins
  line ""
  line "Insertion (ps): min / mean / max of the late arrival, and the mean early one"
  foreach kind {register memory} {
    set pins [lmap sink $sinks { if {[lindex $sink 0] ne $kind} continue; lindex $sink 1 }]
    if {![llength $pins]} continue
    foreach corner {slow fast} {
      set lates {}
      set earlies {}
      foreach pin $pins {
        set times [dict get $sink_arrivals $pin $corner]
        if {$times eq ""} continue
        lappend earlies [lindex $times 0]
        lappend lates [lindex $times 1]
      }
      line [format "  %-10s %5d pins  %s  %-20s early mean %.1f" [dict get {register registers memory memories} $kind] [llength $pins] \
        [expr {$corner eq "slow" ? "SS" : "FF"}] [stats $lates] [mean $earlies]]
    }
  }

  # Distances on the floorplan: straight from the port, and along the tree
  set along [dict create]
  foreach cell $cells {
    lassign $cell kind inst stage driver
    set input [$inst findITerm [expr {$kind eq "gate" ? "CLK" : "A"}]]
    if {[string match *dbBTerm* $driver]} {
      set start $port_point
      set before 0.0
    } else {
      set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
      set start [pin_point $output]
      set before [dict get $along [plain [$driver getName]]]
    }
    dict set along [plain [$inst getName]] [expr {$before + [distance $start [pin_point $input]]}]
  }
  set straight {}
  set routed {}
  set farthest ""
  foreach sink $sinks {
    lassign $sink kind pin stage driver iterm
    if {$kind ne "register"} continue
    set point [pin_point $iterm]
    set direct [distance $port_point $point]
    lappend straight $direct
    if {![string match *dbBTerm* $driver]} {
      set output [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "GCLK" : "Y"}]]
      lappend routed [expr {[dict get $along [plain [$driver getName]]] + [distance [pin_point $output] $point]}]
    }
    if {$farthest eq "" || $direct > [lindex $farthest 1]} {
      set farthest [list $pin $direct [dict get $sink_arrivals $pin slow] [dict get $sink_arrivals $pin fast]]
    }
  }
  line ""
  line [format "Register distance from the port (um): straight %s; along the tree %s" [stats $straight] [stats $routed]]
  lassign $farthest pin direct slow fast
  line [format "Farthest register: %s, %.1f um; late arrival %.1f ps at SS, %.1f ps at FF" $pin $direct \
    [lindex $slow 1] [lindex $fast 1]]
  line ""
}
