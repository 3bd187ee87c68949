# Insertion delay and skew of the two clock trees

source signoff/checks/common.tcl

foreach lib $libs {
  read_liberty $lib
}
set block [read_layout [input_file CHECK_DEF]]
set ::clock_tree_built 1
read_sdc $func_sdc
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
# Late arrivals at the slow corner with the constraints' derates, on the
# extracted parasitics of a routed layout or else the placement's estimate
if {[info exists ::env(CHECK_SPEF)] && $::env(CHECK_SPEF) ne ""} {
  read_spef [input_file CHECK_SPEF]
  figure "parasitics" [file tail $::env(CHECK_SPEF)]
} else {
  estimate_parasitics -placement
  figure "parasitics" "placement estimate"
}

# Repeaters between a clock pin and its port
proc tree_depth {iterm} {
  set depth 0
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "" || [is_port $driver]} {
      return $depth
    }
    set inst [$driver getInst]
    set master [$inst getMaster]
    if {[string match ICG* [$master getName]]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      incr depth
      set net [[lindex [input_pins $inst] 0] getNet]
    }
  }
  return $depth
}

# Clock pins of flops and memories, by clock port
set sinks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[is_flop $master]} {
    set pins [list [$inst findITerm CLK]]
    set kind flops
  } elseif {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match -nocase *clk [[$iterm getMTerm] getName]]} {
        lappend pins $iterm
      }
    }
    set kind memories
  } else {
    continue
  }
  foreach iterm $pins {
    set port [clock_port $iterm]
    if {$port eq ""} {
      fault "[plain_name $inst]/[[$iterm getMTerm] getName] is reached by no clock port"
      continue
    }
    dict lappend sinks $port $kind $iterm
  }
}

proc statistics {values} {
  set sorted [lsort -real $values]
  set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
  return [list [lindex $sorted 0] $mean [lindex $sorted end]]
}

# The flops' clk skew bound in ps, from the release's specification
set skew_bound ""
if {[info exists ::env(CLOCK_SKEW_BOUND)]} {
  set skew_bound [string trim $::env(CLOCK_SKEW_BOUND)]
}
if {$skew_bound ne "" && ![string is double -strict $skew_bound]} {
  error "CLOCK_SKEW_BOUND is not a number of ps: $skew_bound"
}

foreach clock {clk ring_clk} {
  puts "Clock $clock"
  if {![dict exists $sinks $clock]} {
    fault "no register is clocked by $clock"
    continue
  }
  set arrivals [dict create flops {} memories {}]
  set bare 0
  set depths {}
  foreach {kind iterm} [dict get $sinks $clock] {
    set depth [tree_depth $iterm]
    lappend depths $depth
    if {$depth == 0} {
      incr bare
    }
    set pin [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    dict lappend arrivals $kind [get_property $pin arrival_max_rise]
  }
  if {[::tcl::mathfunc::max {*}$depths] == 0} {
    fault "$clock has no tree yet"
    continue
  }
  if {$bare} {
    fault "$bare sinks of $clock hang on the port or a clock gate without a buffer"
  }
  figure "buffer levels" [format "%d to %d" [::tcl::mathfunc::min {*}$depths] [::tcl::mathfunc::max {*}$depths]]
  foreach kind {flops memories} {
    set values [dict get $arrivals $kind]
    if {[llength $values] == 0} continue
    lassign [statistics $values] low mean high
    figure "$kind" [llength $values]
    figure "  insertion min, mean, max (ps)" [format "%.1f, %.1f, %.1f" $low $mean $high]
    set skew [expr {$high - $low}]
    figure "  skew (ps)" [format "%.1f" $skew]
    if {$clock ne "clk" || $kind ne "flops"} continue
    if {$skew_bound eq ""} {
      figure "  skew bound" "none stated in the release's specification"
    } elseif {$skew > $skew_bound} {
      fault [format "clk skew of the flops is %.2f ps, above the bound of %s ps" $skew $skew_bound]
    } else {
      figure "  skew bound (ps)" "at most $skew_bound"
    }
  }
}

finish clock_tree
