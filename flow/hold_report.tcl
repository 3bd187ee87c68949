# Hold cells of a layout by class, and the modes and corners that need them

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

proc plain {name} {
  return [string map {\\ ""} $name]
}

proc is_endpoint_cell {master} {
  return [expr {[$master isBlock] || [$master isSequential]}]
}

# Hold cells
# Hold repair names the cells it inserts hold<N> and takes the kit's delay
# cells (HB) for them. It may also resize an existing buffer into a delay
# cell, which keeps its own name; the port buffers are the usual case.
set inserted {}
set resized {}
set masters {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  set name [plain [$inst getName]]
  if {[regexp {^hold\d+$} $name]} {
    lappend inserted $inst
  } elseif {[string match HB* $master]} {
    lappend resized $inst
  } else {
    continue
  }
  dict incr masters $master
}
set hold_cells [concat $inserted $resized]
set hold_names [dict create]
set masters_of [dict create]
foreach inst $hold_cells {
  dict set hold_names [plain [$inst getName]] 1
  dict set masters_of [plain [$inst getName]] [[$inst getMaster] getName]
}
if {![llength $hold_cells]} {
  error "no hold cells in $layout"
}

# Endpoints behind each hold cell, through repeaters and logic up to the
# next register, memory or output port
proc endpoints_of {inst} {
  set found {}
  set seen [dict create]
  set pending [list [[$inst findITerm Y] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getId]]} continue
    dict set seen [$net getId] 1
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [plain [$bterm getName]]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[is_endpoint_cell [$load getMaster]]} {
        lappend found "[plain [$load getName]]/[[$iterm getMTerm] getName]"
        continue
      }
      foreach output [$load getITerms] {
        if {[$output isOutputSignal]} {
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

set served [dict create]
foreach inst $hold_cells {
  set name [plain [$inst getName]]
  dict set served $name [endpoints_of $inst]
}
set endpoint_pins [lsort -unique [concat {*}[dict values $served]]]

# Timed paths
# One report of the worst hold path to every served endpoint, parsed into
# slack, startpoint and its clock, the clock arrivals at both ends, the
# hold requirement and the delay of the hold cells on the path
proc hold_paths {pins corner} {
  global hold_names
  set objects {}
  foreach pin $pins {
    if {[string first / $pin] < 0} {
      lappend objects [get_ports $pin]
    } else {
      lappend objects [get_pins $pin]
    }
  }
  with_output_to_variable text {
    report_checks -path_delay min -scenes $corner -to $objects -group_path_count 1000000 \
      -endpoint_path_count 1 -format full -digits 2 -no_line_splits
  }
  set paths [dict create]
  set path {}
  set state ""
  foreach line [split $text \n] {
    if {[regexp {^Startpoint: (\S+)(.*)$} $line -> name rest]} {
      set path [dict create start $name start_clock "" end_clock "" input 0 launch "" \
        capture "" arrival "" cells 0.0 library 0.0 credit 0.0 pin ""]
      set state start
    } elseif {$path eq ""} {
      continue
    } elseif {[regexp {^Endpoint: (\S+)(.*)$} $line -> name rest]} {
      set state end
    } elseif {[regexp {^Path Group:} $line]} {
      set state data
    } elseif {$state eq "data" && [regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
      dict set path launch $time
    } elseif {$state eq "data" && [regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[v^]\s+(\S+)} $line -> delay time pin]} {
      dict set path pin $pin
      set cell [lindex [split $pin /] 0]
      if {[string first / $pin] > 0 && [dict exists $hold_names $cell]} {
        dict set path cells [expr {[dict get $path cells] + $delay}]
      }
    } elseif {$state eq "data" && [regexp {^\s+(-?[\d.]+)\s+data arrival time} $line -> time]} {
      dict set path arrival $time
      set state capture
    } elseif {$state eq "capture" && [regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay} $line -> delay time]} {
      dict set path capture $time
    } elseif {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock reconvergence pessimism} $line -> delay]} {
      dict set path credit $delay
    } elseif {[regexp {^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+library hold time} $line -> delay]} {
      dict set path library $delay
    } elseif {[regexp {^\s+(-?[\d.]+)\s+slack} $line -> slack]} {
      dict set path slack $slack
      dict set paths [dict get $path pin] $path
      set path {}
    }

    # Kind and clock of both ends, on the name's line or the next
    if {$state in {start end} && [regexp {\((.*)\)\s*$} $line -> kind]} {
      if {$state eq "start"} {
        dict set path input [string match {*input port*} $kind]
      }
      if {[regexp {clocked by (\S+)$} $kind -> clock]} {
        dict set path ${state}_clock $clock
      }
    }
  }
  return $paths
}

# Every mode at both corners; the shift constraints are read over the
# functional ones, as the flow's own repair reads them
set modes [list func $func_sdc shift $shift_sdc]
set scenarios {}
foreach {mode sdc} $modes {
  foreach corner {slow fast} {
    lappend scenarios "$mode $corner"
  }
}
proc time_all {pins} {
  global modes
  set result [dict create]
  foreach {mode sdc} $modes {
    read_sdc $sdc
    foreach corner {slow fast} {
      dict set result "$mode $corner" [hold_paths $pins $corner]
    }
  }
  return $result
}

# Clock pins of the flops, before the netlist changes
proc clock_gate_of {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return root
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [plain [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return root
}
set clock_leaf [dict create]
set clock_gate [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  set clock_net [[$inst findITerm CLK] getNet]
  if {$clock_net eq "NULL"} continue
  dict set clock_leaf [plain [$inst getName]] [$clock_net getName]
  dict set clock_gate [plain [$inst getName]] [clock_gate_of $clock_net]
}

# Scan links: each scan input and the flop or port that feeds it, through
# buffers, inverters and hold cells
proc feeder {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [plain [$bterm getName]]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {![regexp {^(BUF|HB\d|INV)} [[$driver getMaster] getName]]} {
      return [plain [$driver getName]]
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}
set scan_links [dict create]
set memories {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    lappend memories [plain [$inst getName]]
  }
  set scan_input [$inst findITerm SI]
  if {![string match SDFH* [$master getName]] || $scan_input eq "NULL"} continue
  dict set scan_links [plain [$inst getName]] [feeder [$scan_input getNet]]
}

# With the hold cells, every scan input is timed too, for the clock skew
# between neighbours in the chains
set scan_pins [lmap flop [dict keys $scan_links] { string cat $flop /SI }]
set memory_pins {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin [[$iterm getMTerm] getName]
    if {[string match -nocase *clk $pin]} continue
    lappend memory_pins "[plain [$inst getName]]/$pin"
  }
}
set with [time_all [lsort -unique [concat $endpoint_pins $scan_pins $memory_pins]]]

# The same paths without the hold cells: inserted cells are removed and
# resized port buffers take the port buffer back. Their wires are gone, so
# the joined nets carry the driver's wire and the pin loads.
set removed [lmap inst $inserted { plain [$inst getName] }]
set restored [lmap inst $resized { plain [$inst getName] }]
remove_buffers [get_cells $removed]
foreach name $restored {
  replace_cell [get_cells $name] $port_buffer
}
set left 0
foreach name $removed {
  if {[$block findInst $name] ne "NULL"} {
    incr left
  }
}
if {$left} {
  error "$left hold cells could not be removed"
}
set without [time_all $endpoint_pins]


# Classes
# Scan shift ends on a scan input and a memory input on a macro pin. Of the
# rest, a path from an input port is a port input, one between clocks a
# crossing, and the others are functional register-to-register paths.
proc worst_path {timing pin {scenario ""}} {
  global scenarios
  set worst ""
  foreach name [expr {$scenario eq "" ? $scenarios : [list $scenario]}] {
    set paths [dict get $timing $name]
    if {![dict exists $paths $pin]} continue
    set path [dict get $paths $pin]
    if {$worst eq "" || [dict get $path slack] < [dict get $worst slack]} {
      set worst $path
    }
  }
  return $worst
}

proc unit_of {name} {
  set parts [split [regsub {\$.*$} $name ""] .]
  return [join [lrange $parts 0 [expr {[llength $parts] > 2 ? 1 : 0}]] .]
}

proc endpoint_class {pin} {
  global without memories
  set path [worst_path $without $pin]
  if {[string first / $pin] < 0} {
    return [list output [regsub {\[\d+\]$} $pin ""]]
  }
  lassign [split $pin /] cell port
  if {$cell in $memories} {
    return [list memory "$cell [regsub {\[\d+\]$} $port ""]"]
  }
  if {$port eq "SI"} {
    return [list scan [expr {$path ne "" && [dict get $path input] ? "from scan_in" : "flop to flop"}]]
  }
  if {$path eq ""} {
    return [list untimed [unit_of $cell]]
  }
  if {[dict get $path input]} {
    return [list port [regsub {\[\d+\]$} [dict get $path start] ""]]
  }
  if {[dict get $path start_clock] ne [dict get $path end_clock]} {
    return [list crossing "[dict get $path start_clock] to [dict get $path end_clock]"]
  }
  return [list function [unit_of $cell]]
}

set classes [dict create]
foreach pin $endpoint_pins {
  dict set classes $pin [endpoint_class $pin]
}

# Need of each hold cell: the scenarios in which one of its endpoints
# misses hold without the hold cells, else the least slack it would have
set class_names {scan memory port crossing function output untimed}
set class_titles {
  scan "scan shift (ends on a scan input)"
  memory "memory inputs"
  port "port inputs"
  crossing "clock-domain crossings"
  function "functional register to register"
  output "port outputs"
  untimed "untimed endpoints"
  mixed "several classes"
}
set cells_of [dict create]
set need_of [dict create]
set least_of [dict create]
foreach name [dict keys $served] {
  set kinds [lsort -unique [lmap pin [dict get $served $name] { lindex [dict get $classes $pin] 0 }]]
  set kind [expr {[llength $kinds] == 1 ? [lindex $kinds 0] : "mixed"}]
  dict lappend cells_of $kind $name
  set needs {}
  set least ""
  foreach scenario $scenarios {
    foreach pin [dict get $served $name] {
      set path [worst_path $without $pin $scenario]
      if {$path eq ""} continue
      set slack [dict get $path slack]
      if {$least eq "" || $slack < $least} {
        set least $slack
      }
      if {$slack < 0 && $scenario ni $needs} {
        lappend needs $scenario
      }
    }
  }
  dict set need_of $name $needs
  dict set least_of $name $least
}

proc label {scenario} {
  lassign $scenario mode corner
  return "$mode [expr {$corner eq "slow" ? "SS" : "FF"}]"
}

proc stats {values} {
  if {![llength $values]} {
    return "-"
  }
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [format "%.1f / %.1f / %.1f" [lindex $sorted 0] $mean [lindex $sorted end]]
}

proc line {args} {
  puts $::out [join $args ""]
}

# Report
line "Hold cells of $layout"
line "Parasitics: $parasitics; hold margin of the flow's repair: $hold_margin ps"
line ""
line [format "%-40s %6d" "inserted by hold repair (hold<N>)" [llength $removed]]
line [format "%-40s %6d" "buffers resized to delay cells" [llength $restored]]
line [format "%-40s %6d" "hold cells in all" [dict size $served]]
dict for {master count} $masters {
  line [format "  %-38s %6d" $master $count]
}
line [format "%-40s %6d" "endpoints they serve" [llength $endpoint_pins]]

# Hold repairs in the flow's logs, where they are kept
if {[info exists ::env(REPORT_LOGS)] && [file isdirectory $::env(REPORT_LOGS)]} {
  set logged 0
  foreach log [lsort [glob -nocomplain $::env(REPORT_LOGS)/*.log]] {
    set handle [open $log]
    set counts [regexp -all -inline {RSZ-0032\] Inserted (\d+) hold buffers} [read $handle]]
    close $handle
    set numbers [lmap {whole count} $counts { set count }]
    if {[llength $numbers]} {
      line [format "  %-38s %s" "logged in [file tail $log]" [join $numbers " + "]]
      incr logged [tcl::mathop::+ {*}$numbers]
    }
  }
  line [format "%-40s %6d" "inserted by the logs' count" $logged]
}
line ""

line "Hold cells by class and the scenarios whose hold fails without them"
line "(a cell counts under each scenario that needs it; 'margin' cells are needed"
line "nowhere but would leave less than the flow's margin, 'padding' ones more)"
set header [format "%-36s %6s" class cells]
foreach scenario $scenarios {
  append header [format " %9s" [label $scenario]]
}
append header [format " %7s %8s" margin padding]
line $header
set rows [concat $class_names mixed]
foreach kind $rows {
  if {![dict exists $cells_of $kind]} continue
  set names [dict get $cells_of $kind]
  set row [format "%-36s %6d" [dict get $class_titles $kind] [llength $names]]
  foreach scenario $scenarios {
    set count 0
    foreach name $names {
      if {$scenario in [dict get $need_of $name]} {
        incr count
      }
    }
    append row [format " %9d" $count]
  }
  set margin 0
  set padding 0
  foreach name $names {
    if {[llength [dict get $need_of $name]]} continue
    if {[dict get $least_of $name] eq "" || [dict get $least_of $name] >= $hold_margin} {
      incr padding
    } else {
      incr margin
    }
  }
  append row [format " %7d %8d" $margin $padding]
  line $row
}
line ""

# Endpoint slack with and without the hold cells
line "Worst hold slack of the served endpoints, with / without the hold cells (ps)"
set header [format "%-36s" class]
foreach scenario $scenarios {
  append header [format " %17s" [label $scenario]]
}
line $header
foreach kind $class_names {
  set pins {}
  dict for {pin class} $classes {
    if {[lindex $class 0] eq $kind} {
      lappend pins $pin
    }
  }
  if {![llength $pins]} continue
  set row [format "%-36s" [dict get $class_titles $kind]]
  foreach scenario $scenarios {
    set pair {}
    foreach timing [list $with $without] {
      set least ""
      foreach pin $pins {
        set path [worst_path $timing $pin $scenario]
        if {$path ne "" && ($least eq "" || [dict get $path slack] < $least)} {
          set least [dict get $path slack]
        }
      }
      lappend pair [expr {$least eq "" ? "-" : [format %.1f $least]}]
    }
    append row [format " %17s" [join $pair " / "]]
  }
  line $row
}
line ""

# Groups within each class
line "Hold cells by group: cells, those needed at FF in func, and endpoints that"
line "fail without them"
set cells_in [dict create]
dict for {name endpoints} $served {
  foreach key [lsort -unique [lmap pin $endpoints { dict get $classes $pin }]] {
    dict lappend cells_in $key $name
  }
}
set failing_in [dict create]
dict for {pin class} $classes {
  set path [worst_path $without $pin]
  if {$path ne "" && [dict get $path slack] < 0} {
    dict incr failing_in $class
  }
}
foreach kind $class_names {
  set keys [lsort [lmap key [dict keys $cells_in] { if {[lindex $key 0] ne $kind} continue; set key }]]
  if {![llength $keys]} continue
  line "  [dict get $class_titles $kind]"
  foreach key $keys {
    set names [dict get $cells_in $key]
    set needed 0
    foreach name $names {
      if {"func fast" in [dict get $need_of $name]} {
        incr needed
      }
    }
    set failing [expr {[dict exists $failing_in $key] ? [dict get $failing_in $key] : 0}]
    line [format "    %-54s %5d %5d %5d" [lindex $key 1] [llength $names] $needed $failing]
  }
}
line ""

# Scan links by where the clocks of the two flops part
line "Scan links: each scan input with the flop before it in its chain, by where"
line "their clocks part; skew is the capturing clock's late arrival less the"
line "launching one's early arrival, less the common path's credit, on the worst"
line "hold path at FF in func (ps)"
set cells_at [dict create]
dict for {name pins} $served {
  foreach pin $pins {
    dict lappend cells_at $pin $name
  }
}
proc skew {path} {
  return [expr {[dict get $path capture] + [dict get $path credit] - [dict get $path launch]}]
}

proc relation {launch capture} {
  global clock_leaf clock_gate
  if {![dict exists $clock_leaf $launch] || ![dict exists $clock_leaf $capture]} {
    return ""
  }
  if {[dict get $clock_leaf $launch] eq [dict get $clock_leaf $capture]} {
    return "same leaf buffer"
  }
  if {[dict get $clock_gate $launch] eq [dict get $clock_gate $capture]} {
    return "same gate, other leaf"
  }
  return "other gate"
}
set relations {"same leaf buffer" "same gate, other leaf" "other gate"}
set link_rows [dict create]
dict for {capture launch} $scan_links {
  set kind [relation $launch $capture]
  if {$kind eq ""} continue
  set pin $capture/SI
  dict lappend link_rows $kind $pin
}
line "(slack is the least at any scenario, without the hold cells where a link has any)"
line [format "%-24s %6s %7s %6s %7s %7s %7s  %s" relation links served cells needed failing slack "skew min / mean / max"]
set failing_rate [dict create]
foreach kind $relations {
  if {![dict exists $link_rows $kind]} continue
  set pins [dict get $link_rows $kind]
  set served_links 0
  set cells 0
  set needed 0
  set failing 0
  set skews {}
  set least ""
  foreach pin $pins {
    set path [worst_path [expr {[dict exists $cells_at $pin] ? $without : $with}] $pin]
    if {$path ne "" && ($least eq "" || [dict get $path slack] < $least)} {
      set least [dict get $path slack]
    }
    if {[dict exists $cells_at $pin]} {
      incr served_links
      foreach name [dict get $cells_at $pin] {
        incr cells
        if {[llength [dict get $need_of $name]]} {
          incr needed
        }
      }
      set path [worst_path $without $pin]
      if {$path ne "" && [dict get $path slack] < 0} {
        incr failing
      }
    }
    set path [worst_path $with $pin "func fast"]
    if {$path ne "" && [dict get $path launch] ne "" && [dict get $path capture] ne ""} {
      lappend skews [skew $path]
    }
  }
  dict set failing_rate $kind [expr {double($failing) / [llength $pins]}]
  line [format "%-24s %6d %7d %6d %7d %7d %7.1f  %s" $kind [llength $pins] $served_links $cells $needed $failing \
    $least [stats $skews]]
}

# Chains as stitched, and the least number of gate changes that an order
# keeping each gate's flops together would have
set next [dict create]
set heads {}
dict for {capture launch} $scan_links {
  if {[string match scan_in* $launch]} {
    lappend heads $capture
  } else {
    dict set next $launch $capture
  }
}
set changes 0
set least_changes 0
set chain_links 0
foreach head $heads {
  set flop $head
  set gates [list [dict get $clock_gate $flop]]
  while {[dict exists $next $flop]} {
    set following [dict get $next $flop]
    if {[dict get $clock_gate $following] ne [dict get $clock_gate $flop]} {
      incr changes
    }
    incr chain_links
    lappend gates [dict get $clock_gate $following]
    set flop $following
  }
  incr least_changes [expr {[llength [lsort -unique $gates]] - 1}]
}
line ""
line [format "Chains: %d, %d links between flops; gate changes along them %d, at least %d" \
  [llength $heads] $chain_links $changes $least_changes]
set same_rate [dict get $failing_rate "same gate, other leaf"]
line [format "Failing links without hold cells: %.1f%% of links within a gate, %.1f%% across gates" \
  [expr {100 * $same_rate}] [expr {100 * [dict get $failing_rate "other gate"]}]]
line ""

# Port inputs against the reference register of the port budgets
line "Port inputs: the budget's reference register (early clock) against the port"
line "registers (late clock), means over the served endpoints without the hold cells (ps)"
read_sdc $func_sdc
foreach clock {clk ring_clk} {
  set reference [lindex [at_mean_arrival $clock] end]
  foreach corner {slow fast} {
    with_output_to_variable text { report_arrival -scene $corner -digits 2 $reference }
    if {[regexp "\\($clock \\^\\) r (\\S+):(\\S+)" $text -> early late]} {
      line [format "  %-8s reference %-50s %s early %.1f late %.1f" $clock [get_full_name $reference] \
        [label "func $corner"] $early $late]
    }
  }
}
line [format "%-16s %-8s %6s %8s %8s %8s %8s %8s" group scenario ends reference capture data hold slack]
set groups [dict create]
dict for {pin class} $classes {
  if {[lindex $class 0] eq "port"} {
    dict lappend groups [lindex $class 1] $pin
  }
}
dict for {group pins} $groups {
  foreach corner {slow fast} {
    set scenario "func $corner"
    set sums {launch 0.0 capture 0.0 data 0.0 library 0.0}
    set least ""
    set count 0
    foreach pin $pins {
      set path [worst_path $without $pin $scenario]
      if {$path eq "" || [dict get $path launch] eq ""} continue
      incr count
      dict set sums launch [expr {[dict get $sums launch] + [dict get $path launch]}]
      dict set sums capture [expr {[dict get $sums capture] + [dict get $path capture]}]
      dict set sums data [expr {[dict get $sums data] + [dict get $path arrival] - [dict get $path launch]}]
      dict set sums library [expr {[dict get $sums library] + [dict get $path library]}]
      if {$least eq "" || [dict get $path slack] < $least} {
        set least [dict get $path slack]
      }
    }
    if {!$count} continue
    line [format "%-16s %-8s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $group [label $scenario] $count \
      [expr {[dict get $sums launch] / $count}] [expr {[dict get $sums capture] / $count}] \
      [expr {[dict get $sums data] / $count}] [expr {[dict get $sums library] / $count}] $least]
  }
}
line "(slack = data - (capture - reference) - uncertainty - hold, with no common path credited)"
line ""

# Memories: the clock's lead over the registers that feed them
line "Memory inputs, every pin with the hold cells: the launching registers' and the"
line "memory's clock arrival, the lead between them, the hold requirement and the"
line "worst slack (ps)"
line [format "%-36s %-8s %8s %8s %6s %6s %7s %6s" memory scenario launch clock lead hold slack cells]
set by_memory [dict create]
foreach pin $memory_pins {
  dict lappend by_memory [lindex [split $pin /] 0] $pin
}
dict for {memory pins} $by_memory {
  set names {}
  foreach pin $pins {
    if {[dict exists $cells_at $pin]} {
      lappend names {*}[dict get $cells_at $pin]
    }
  }
  set cells [llength [lsort -unique $names]]
  foreach corner {slow fast} {
    set scenario "func $corner"
    set launches {}
    set clocks {}
    set holds {}
    set least ""
    foreach pin $pins {
      set path [worst_path $with $pin $scenario]
      if {$path eq "" || [dict get $path launch] eq ""} continue
      lappend launches [dict get $path launch]
      lappend clocks [dict get $path capture]
      lappend holds [dict get $path library]
      if {$least eq "" || [dict get $path slack] < $least} {
        set least [dict get $path slack]
      }
    }
    if {![llength $launches]} continue
    set launch [expr {[tcl::mathop::+ {*}$launches] / [llength $launches]}]
    set clock [expr {[tcl::mathop::+ {*}$clocks] / [llength $clocks]}]
    line [format "%-36s %-8s %8.1f %8.1f %6.1f %6.1f %7.1f %6d" $memory [label $scenario] $launch $clock \
      [expr {$launch - $clock}] [tcl::mathfunc::max {*}$holds] $least $cells]
  }
}
line ""

# Functional register-to-register paths
set skews {}
set least ""
dict for {pin class} $classes {
  if {[lindex $class 0] ne "function"} continue
  set path [worst_path $without $pin "func fast"]
  if {$path eq "" || [dict get $path launch] eq ""} continue
  lappend skews [skew $path]
  if {$least eq "" || [dict get $path slack] < $least} {
    set least [dict get $path slack]
  }
}
if {[llength $skews]} {
  line [format "Functional paths served: %d, skew at FF in func min / mean / max %s ps, least slack without hold cells %.1f ps" \
    [llength $skews] [stats $skews] $least]
  line ""
}

# Every hold cell, where a list is asked for: its class and group, the
# scenarios that need it, the least slack of its endpoints without and with
# the hold cells, and the delay of hold cells on that worst path at FF in
# func
if {[info exists ::env(REPORT_CELLS)] && $::env(REPORT_CELLS) ne ""} {
  set handle [open $::env(REPORT_CELLS) w]
  puts $handle "cell master class group needs without with delay endpoints"
  foreach name [lsort -dictionary [dict keys $served]] {
    set pins [dict get $served $name]
    set keys [lsort -unique [lmap pin $pins { dict get $classes $pin }]]
    set needs [join [lmap scenario [dict get $need_of $name] { string map {" " _} [label $scenario] }] ,]
    set least [dict get $least_of $name]
    set least_with ""
    set delay ""
    foreach pin $pins {
      set path [worst_path $with $pin]
      if {$path ne "" && ($least_with eq "" || [dict get $path slack] < $least_with)} {
        set least_with [dict get $path slack]
      }
      set path [worst_path $with $pin "func fast"]
      if {$path ne "" && $delay eq ""} {
        set delay [dict get $path cells]
      }
    }
    puts $handle [join [list $name [dict get $masters_of $name] [lindex $keys 0 0] \
      [string map {" " _} [lindex $keys 0 1]] [expr {$needs eq "" ? "-" : $needs}] \
      [expr {$least eq "" ? "-" : $least}] [expr {$least_with eq "" ? "-" : $least_with}] \
      [expr {$delay eq "" ? "-" : $delay}] [join $pins ,]]]
  }
  close $handle
}
