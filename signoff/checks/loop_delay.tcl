# Register stages of the PLL loop in a netlist

source signoff/checks/common.tcl

set limit 7

set block [read_layout [input_file CHECK_DEF]]

# Registers whose data inputs the outputs of the given ones reach through
# logic alone; clock gates, memories and scan inputs end the search
proc next_registers {registers} {
  set found [dict create]
  set seen [dict create]
  set nets {}
  foreach inst $registers {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
        lappend nets [$iterm getNet]
      }
    }
  }
  while {[llength $nets]} {
    set net [lindex $nets end]
    set nets [lreplace $nets end end]
    if {[dict exists $seen $net]} continue
    dict set seen $net 1
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [$inst getMaster]
      if {[is_flop $master]} {
        if {[[$iterm getMTerm] getName] eq "D"} {
          dict set found $inst 1
        }
      } elseif {![$master isSequential] && ![$master isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [$output getNet]
          }
        }
      }
    }
  }
  return [dict keys $found]
}

proc registers_named {block pattern} {
  set found {}
  foreach inst [$block getInsts] {
    if {[is_flop [$inst getMaster]] && [string match $pattern [plain_name $inst]]} {
      lappend found $inst
    }
  }
  return $found
}

# NCO phase and the phasor half of PD0
set theta [registers_named $block {u_pll.theta\[*}]
set detect0 [registers_named $block {u_pll.u_detect0.*}]
set phasor {}
foreach inst [next_registers $theta] {
  if {$inst in $detect0} {
    lappend phasor $inst
  }
}
figure "NCO phase registers" [llength $theta]
figure "PD0 phasor registers" [llength $phasor]
if {[llength $theta] == 0 || [llength $phasor] == 0} {
  error "the NCO phase or the PD0 phasor registers are not in the netlist"
}

# Around the loop, one register stage at a time, through the PLL's own
# registers until the search comes back to the phasor
set pll [registers_named $block {u_pll.*}]
set visited [dict create]
foreach inst $phasor {
  dict set visited $inst 1
}
set frontier $phasor
set stages 0
set closed 0
while {[llength $frontier] && !$closed} {
  incr stages
  set next {}
  foreach inst [next_registers $frontier] {
    if {$inst in $phasor} {
      set closed 1
    }
    if {[dict exists $visited $inst] || $inst ni $pll} continue
    dict set visited $inst 1
    lappend next $inst
  }
  set names [lsort -unique [lmap inst $next { regsub -all {\[\d+\]|\$.*$} [plain_name $inst] "" }]]
  if {!$closed} {
    figure "stage $stages" [lrange $names 0 5]
  }
  set frontier $next
}

if {!$closed} {
  fault "the search never returns to the PD0 phasor registers"
} else {
  figure "loop delay (cycles)" "$stages (at most $limit)"
  if {$stages > $limit} {
    fault "the loop has $stages register stages, over $limit"
  }
}

finish loop_delay
