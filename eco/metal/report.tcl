# Release 1.5: timing of the changed layout on its own extraction, overall
# and through each spare cell that the change uses
# Environment: FLOW_DIR

source speed/settings.tcl
load_stage 13_final 1 both
set ::clock_tree_built 1
read_sdc $func_sdc
set reports $flow_dir/reports

extract_parasitics -ext_model_file $extraction_rules
write_spef $flow_dir/12_eco.spef
read_spef -corner slow $flow_dir/12_eco.spef
read_spef -corner fast $flow_dir/12_eco.spef

# Worst slack of the clocks' groups, the asynchronous group left out as in
# release 1.4's last stage
proc clock_slack {delay scene} {
  with_output_to_variable text {
    report_checks -path_delay $delay -scenes $scene -group_path_count 1 -format end -digits 3
  }
  set worst ""
  set group ""
  foreach line [split $text \n] {
    if {[regexp {^(max|min)_delay/\S+ group (.+)$} $line -> kind group]} continue
    if {$group ne "asynchronous" && [regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $line -> slack]} {
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
  }
  if {$worst eq ""} {
    error "no $delay paths reported at $scene"
  }
  return $worst
}

# Worst slack through a pin
proc pin_slack {pin delay scene} {
  with_output_to_variable text {
    report_checks -through [get_pins $pin] -path_delay $delay -scenes $scene -format end -digits 3
  }
  if {![regexp {(-?[0-9.]+) \((MET|VIOLATED)\)} $text -> slack]} {
    return ""
  }
  return $slack
}

set used {}
set list [open $reports/metal_spares.txt]
while {[gets $list line] >= 0} {
  lappend used [lindex $line 0]
}
close $list

set out [open $reports/metal_timing.txt w]
foreach mode {func shift} {
  read_sdc [expr {$mode eq "func" ? $func_sdc : $shift_sdc}]
  foreach scene {slow fast} {
    puts $out [format "worst %-5s %-4s setup %7.1f ps  hold %7.1f ps" $mode $scene \
      [clock_slack max $scene] [clock_slack min $scene]]
  }
}
read_sdc $func_sdc
puts $out ""
puts $out [format "%-24s %-5s %12s %12s" cell pin "setup SS" "hold FF"]
foreach name $used {
  set inst [[ord::get_db_block] findInst $name]
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
    set pin $name/[[$iterm getMTerm] getName]
    puts $out [format "%-24s %-5s %12s %12s" $name [[$iterm getMTerm] getName] \
      [pin_slack $pin max slow] [pin_slack $pin min fast]]
  }
}
close $out
