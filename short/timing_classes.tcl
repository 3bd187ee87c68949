# Setup endpoints of clk by class: the worst slack of each class and the
# endpoints within 90 ps of the period, on a stage's database at SS
# Environment: FLOW_DIR, CLASS_STAGE, CLASS_OUT, and CLASS_SPEF for a
# routed layout's extracted parasitics (else the placement's estimate)

source short/settings.tcl
set stage $::env(CLASS_STAGE)
load_stage $stage
if {[info exists ::env(CLASS_SPEF)] && $::env(CLASS_SPEF) ne ""} {
  read_spef $::env(CLASS_SPEF)
  set parasitics [file tail $::env(CLASS_SPEF)]
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}
if {[string match {[789]_*} $stage] || [string match {1[0-3]_*} $stage]} {
  set ::clock_tree_built 1
  read_sdc $func_sdc
}

# Classes by endpoint: the three of the specification, the PLL's loop and
# the rest
set classes {
  derotator  {u_slice*.u_lane*}
  filter     {u_tone_filter.u_product.*}
  interp_2   {u_interp.u_stage2.*}
  pll        {u_pll.*}
}
proc class_of {name} {
  foreach {class pattern} $::classes {
    if {[string match $pattern $name]} {
      return $class
    }
  }
  return other
}

set near 90
with_output_to_variable text {
  report_checks -path_delay max -group_path_count 100000 -endpoint_path_count 1 -format end \
    -slack_max $near -digits 2
}
set worst [dict create]
set count [dict create]
set group ""
foreach line [split $text \n] {
  if {[regexp {^max_delay/setup group (\S+)} $line -> group]} continue
  if {$group ne "clk"} continue
  if {![regexp {^(\S+)/\S+ \(\S+\)\s+\S+\s+\S+\s+(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> endpoint slack]} continue
  set class [class_of [string map {\\ {}} $endpoint]]
  dict incr count $class
  if {![dict exists $worst $class] || $slack < [dict get $worst $class]} {
    dict set worst $class $slack
  }
}

set out [open $::env(CLASS_OUT) w]
puts $out "# Setup at SS in func, $stage, $parasitics: worst slack by class and endpoints within $near ps"
puts $out [format "%-10s %10s %10s" class worst_ps endpoints]
foreach class [concat [dict keys $classes] other] {
  if {[dict exists $count $class]} {
    puts $out [format "%-10s %10.1f %10d" $class [dict get $worst $class] [dict get $count $class]]
  } else {
    puts $out [format "%-10s %10s %10d" $class - 0]
  }
}
close $out
puts [read [open $::env(CLASS_OUT)]]
