# Timing model against flat timing of the final netlist, at one corner and
# mode: setup and hold at every input, clock to output at every output

source signoff/checks/common.tcl

set tolerance 5.0
set step $::env(CHECK_STEP)
set corner $::env(CHECK_CORNER)
set work $::env(CHECK_WORK)
file mkdir $work
set figures_file $work/flat.txt

# Constraints as both sessions read them. The port delays count from the
# clock port in both, since the model has no register to refer to, and the
# path exceptions stay out, since the model keeps none that ends inside
# the block. The model's session keeps only what is set on ports, clocks
# and derates. The model's checks hold the block's derates already, while
# its delays are nominal and take the derates of the session, as at the
# hub.
set handle [open [input_file CHECK_SDC]]
set sdc_text [read $handle]
close $handle
set port_commands {create_clock set_clock_uncertainty set_propagated_clock set_case_analysis
  set_driving_cell set_load set_input_delay set_output_delay set_timing_derate set foreach}
set exceptions {set_max_delay set_min_delay set_false_path set_multicycle_path}
set kept {}
set dropped {}
set command ""
foreach line [split $sdc_text \n] {
  append command $line \n
  if {![info complete $command]} continue
  set text [string trim $command]
  set command ""
  if {$text eq "" || [string index $text 0] eq "#"} continue
  set name [lindex [regexp -inline {^\S+} $text] 0]
  if {$name in $exceptions || ($step eq "model" && $name ni $port_commands) ||
      ($name eq "foreach" && [regexp [join $exceptions |] $text])} {
    lappend dropped $name
    continue
  }
  regsub -all {\s*-reference_pin \[get_pins \{[^\}]*\}\]} $text "" text
  lappend kept $text
}
set sdc $work/${step}.sdc
set handle [open $sdc w]
puts $handle [join $kept \n]
close $handle
set counts [dict create]
foreach name $dropped {
  dict incr counts $name
}
figure "left out ($step)" [expr {[dict size $counts] ? $counts : "nothing"}]

# Worst slack of each port, by edge: setup and hold from an input, late and
# early to an output; "none" where no path is timed
proc port_slacks {} {
  set found {}
  foreach port [lsort -dictionary [lmap pin [all_inputs -no_clocks] { get_full_name $pin }]] {
    foreach edge {rise fall} {
      foreach {kind delay} {setup max hold min} {
        dict set found "$port $kind $edge" \
          [worst [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay -group_path_count 4]]
      }
    }
  }
  foreach port [lsort -dictionary [lmap pin [all_outputs] { get_full_name $pin }]] {
    foreach edge {rise fall} {
      foreach {kind delay} {late max early min} {
        dict set found "$port $kind $edge" \
          [worst [find_timing_paths -${edge}_to [get_ports $port] -path_delay $delay -group_path_count 4]]
      }
    }
  }
  return $found
}

proc worst {ends} {
  set slacks [lmap end $ends { get_property $end slack }]
  return [expr {[llength $slacks] ? [format %.2f [tcl::mathfunc::min {*}$slacks]] : "none"}]
}

# Port names with the bits of a bus joined, as scan_out[7:0]
proc compress {ports} {
  set buses [dict create]
  set names {}
  foreach port $ports {
    if {[regexp {^(\w+)\[(\d+)\]$} $port -> base bit]} {
      if {![dict exists $buses $base]} {
        lappend names $base
      }
      dict lappend buses $base $bit
    } else {
      lappend names $port
    }
  }
  return [lmap name $names {
    if {![dict exists $buses $name]} {
      set name
    } else {
      set bits [lsort -integer [dict get $buses $name]]
      if {[lindex $bits end] - [lindex $bits 0] + 1 == [llength $bits]} {
        string cat $name \[[lindex $bits end]:[lindex $bits 0]\]
      } else {
        string cat $name " ([llength $bits] bits)"
      }
    }
  }]
}

set corner_libs [dict get [dict create ss $libs ff $fast_libs] $corner]
read_lef $tech_lef
foreach lef [concat $cell_lefs $memory_lefs] {
  read_lef $lef
}

if {$step eq "flat"} {
  foreach lib $corner_libs {
    read_liberty $lib
  }
  read_verilog [input_file CHECK_NETLIST]
  link_design $design
  read_sdc $sdc
  read_spef [input_file CHECK_SPEF]
  set handle [open $figures_file w]
  dict for {key slack} [port_slacks] {
    puts $handle "$key $slack"
  }
  close $handle
  puts "flat figures written"
  exit 0
}

# The model in a shell of the block's own ports, as the hub sees it
set handle [open [input_file CHECK_NETLIST]]
set ports {}
set declarations {}
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*(input|output|inout)\s+(\[\d+:\d+\]\s+)?(\w+)\s*;} $line -> direction range port]} {
    lappend declarations "  $direction $range$port;"
    lappend ports $port
  } elseif {[regexp {^\s*(wire|\w+\s+\S+\s*\()} $line] && [llength $ports]} {
    break
  }
}
close $handle
if {![llength $ports]} {
  error "no port declarations in $::env(CHECK_NETLIST)"
}
set shell $work/shell.v
set handle [open $shell w]
puts $handle "module ${design}_shell ([join $ports {, }]);"
puts $handle [join $declarations \n]
puts $handle "  $design u_$design ([join [lmap port $ports { string cat .$port ($port) }] {, }]);"
puts $handle "endmodule"
close $handle

read_lef [input_file CHECK_LEF]
foreach lib $corner_libs {
  read_liberty $lib
}
set model [input_file CHECK_LIBERTY]
read_liberty $model
read_verilog $shell
link_design ${design}_shell
read_sdc $sdc

# Area, clock pins and clock insertion that the model gives
set handle [open $model]
set model_text [read $handle]
close $handle
if {[regexp {\n\s*area : ([0-9.]+);} $model_text -> area]} {
  figure "area (um2)" $area
} else {
  fault "the model gives no area"
}
foreach clock [lmap object [get_clocks *] { get_full_name $object }] {
  set start [string first "pin(\"$clock\")" $model_text]
  set end [string first "pin(\"" $model_text [expr {$start + 1}]]
  if {$start < 0 || ![regexp -start $start {capacitance : ([0-9.]+);} $model_text -> capacitance]} {
    fault "the model has no clock pin $clock"
    continue
  }
  figure "$clock pin capacitance (fF)" $capacitance
  foreach kind {min max} {
    set tree [string first "timing_type : ${kind}_clock_tree_path;" $model_text $start]
    if {$tree < 0 || ($end >= 0 && $tree > $end) ||
        ![regexp -start $tree {values\("([^"]*)"} $model_text -> values]} {
      fault "the model gives $clock no $kind clock tree path"
      continue
    }
    figure "$clock insertion, $kind (ps)" "[lindex [split $values ,] 0] at no input slew"
  }
}

if {![file exists $figures_file]} {
  error "no flat figures in $figures_file: run the flat step first"
}
set handle [open $figures_file]
set flat {}
while {[gets $handle line] >= 0} {
  if {[llength $line] != 4} {
    error "unreadable flat figure: $line"
  }
  dict set flat [join [lrange $line 0 2]] [lindex $line 3]
}
close $handle
set modelled [port_slacks]
foreach {name one other_name other} [list netlist $flat model $modelled model $modelled netlist $flat] {
  set missing {}
  foreach key [dict keys $one] {
    if {![dict exists $other $key]} {
      lappend missing [lindex $key 0]
    }
  }
  if {[llength $missing]} {
    fault "ports of the $name missing from the $other_name: [lsort -unique $missing]"
  }
}

# Agreement by kind of check
set untimed {}
set worst [dict create]
set off [dict create]
dict for {key model_slack} $modelled {
  if {![dict exists $flat $key]} continue
  lassign $key port kind edge
  set flat_slack [dict get $flat $key]
  if {$flat_slack eq "none" && $model_slack eq "none"} {
    dict lappend untimed $port "$kind $edge"
    continue
  }
  if {$flat_slack eq "none" || $model_slack eq "none"} {
    fault "$port $kind ($edge): flat $flat_slack, model $model_slack"
    continue
  }
  set gap [expr {$model_slack - $flat_slack}]
  if {![dict exists $worst $kind] || abs($gap) > abs([lindex [dict get $worst $kind] 0])} {
    dict set worst $kind [list $gap $port $edge $flat_slack $model_slack]
  }
  if {abs($gap) > $tolerance} {
    dict lappend off $kind $port
  }
}
foreach kind {setup hold late early} {
  if {![dict exists $worst $kind]} {
    fault "no port has a $kind check"
    continue
  }
  lassign [dict get $worst $kind] gap port edge flat_slack model_slack
  figure "$kind, largest gap (ps)" [format "%+.2f at %s (%s), flat slack %.2f" $gap $port $edge $flat_slack]
  if {[dict exists $off $kind]} {
    set ports [lsort -unique [dict get $off $kind]]
    fault [format "%s of %d ports differs from flat timing by more than %.0f ps: %s" \
      $kind [llength $ports] $tolerance [join [compress $ports] ", "]]
  }
}

# Ports that neither times, such as those held by case analysis, and
# edges that no check takes, such as the release of a reset alone
set whole {}
set partial {}
dict for {port checks} $untimed {
  if {[llength $checks] == 4} {
    lappend whole $port
  } else {
    lappend partial "$port ([join $checks {, }])"
  }
}
figure "untimed ports" [expr {[llength $whole] ? [join [compress $whole] ", "] : "none"}]
figure "untimed edges" [expr {[llength $partial] ? [join $partial {; }] : "none"}]

finish liberty
