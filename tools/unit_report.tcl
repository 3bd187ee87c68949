# gatesyn: the synthesis of synth.tcl again, with each cell listed by unit
# Environment: as synth.tcl, and UNIT_HIERARCHY (flat or kept)

set hierarchy $::env(UNIT_HIERARCHY)
set out $::env(SYNTH_DIR)
file mkdir $out

# Kept modules
# Logic is still optimised across the borders as in the flat run, and each
# cell then goes back to the module that it came from.
if {$hierarchy eq "kept"} {
  set_keep_hierarchy -all -across

  # A kept border puts a slash in names where the flat run has a dot, so
  # the constraints and synth.tcl would match nothing. The constraints are
  # read from a copy with the unit paths rewritten, and the two queries of
  # synth.tcl answer in the flat form.
  set sdc_dir $out/constraints
  file mkdir $sdc_dir
  foreach sdc [glob [file dirname $::env(SYNTH_SDC)]/*.sdc] {
    set file [open $sdc]
    set text [read $file]
    close $file
    regsub -all {\m(u_\w+)\.} $text {\1/} text
    set text [string map {{$unit.*} {$unit/*}} $text]
    set file [open $sdc_dir/[file tail $sdc] w]
    puts -nonewline $file $text
    close $file
  }
  set ::env(SYNTH_SDC) $sdc_dir/[file tail $::env(SYNTH_SDC)]

  rename get_full_name kept_full_name
  proc get_full_name {object} {
    string map {/ .} [kept_full_name $object]
  }

  # Flat pattern by its last level
  rename get_cells kept_get_cells
  proc get_cells {args} {
    set found [kept_get_cells -quiet {*}$args]
    if {[llength $found] || "-hierarchical" ni $args} {
      return $found
    }
    set patterns [lmap pattern [lindex $args end] {regsub {^.*\.} $pattern {}}]
    kept_get_cells {*}[lrange $args 0 end-1] $patterns
  }
} elseif {$hierarchy ne "flat"} {
  error "UNIT_HIERARCHY must be flat or kept, not $hierarchy"
}

source [file join [file dirname [info script]] synth.tcl]

# Settings both runs share
set summary [open $out/settings.csv w]
puts $summary "setting,value"
puts $summary "registers,[llength [all_registers]]"
puts $summary "reset_false_path_cells,[llength $beyond_select]"
puts $summary "untouched_select_cells,[llength [get_cells -hierarchical {*u_select *u_test_mode_n}]]"
close $summary

if {$hierarchy eq "kept"} {
  rename get_full_name {}
  rename kept_full_name get_full_name
}

# Registers by name
set registers [dict create]
foreach cell [all_registers] {
  dict set registers [get_full_name $cell] 1
}

# Endpoints of a gate, by name without the bit
# A gate that feeds only ports also lists the registers that feed it.
proc pin_groups {pins} {
  set groups {}
  foreach pin $pins {
    if {[get_property $pin is_port]} {
      set name port:[get_full_name $pin]
    } else {
      set name [get_full_name [$pin instance]]
    }
    regsub {(\[[0-9]+\])?\$.*$} $name {} name
    regsub {\[[0-9]+\]$} $name {} name
    dict set groups $name 1
  }
  dict keys $groups
}

proc endpoint_groups {cell} {
  set outputs [get_pins -of_objects $cell -filter "direction == output"]
  set groups [pin_groups [get_fanout -from $outputs -endpoints_only]]
  if {[lsearch -not $groups port:*] < 0} {
    set inputs [get_pins -quiet -of_objects $cell -filter "direction == input"]
    if {[llength $inputs]} {
      lappend groups {*}[pin_groups [get_fanin -to $inputs -startpoints_only]]
    }
  }
  return $groups
}

# Cells, with the endpoints of each gate in the flat run
set table [open $out/cells.csv w]
puts $table "cell,library_cell,area,kind,feeds"
foreach cell [get_cells -hierarchical *] {
  set name [get_full_name $cell]
  set feeds {}
  if {[get_property $cell is_macro]} {
    set kind macro
  } elseif {[dict exists $registers $name]} {
    set kind register
  } else {
    set kind logic
    if {$hierarchy eq "flat"} {
      set feeds [endpoint_groups $cell]
    }
  }
  puts $table "\"$name\",[get_property $cell ref_name],[get_property $cell area],$kind,\"$feeds\""
}
close $table
