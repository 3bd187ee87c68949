# Release 1.1 output squelch, as an ECO on release 1.0's routed database

source flow/settings.tcl
set reports $flow_dir/reports
set started [clock seconds]

# Start database at both corners
define_corners slow fast
foreach lib $libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $::env(ECO_START)
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $signal_layers -clock $clock_layers
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

set db [ord::get_db]
set block [ord::get_db_block]

proc stop {message} {
  error "squelch ECO: $message"
}

# Lookups
# Registers go by their RTL name, without the cell suffix of synthesis
set registers [dict create]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isSequential]} {
    regsub {\$.*$} [string map {\\ ""} [$inst getName]] "" name
    dict set registers $name $inst
  }
}

proc register {name} {
  if {![dict exists $::registers $name]} {
    stop "no register $name"
  }
  return [dict get $::registers $name]
}

proc cell_suffix {inst} {
  regexp {\$.*$} [$inst getName] suffix
  return $suffix
}

proc pin {inst name} {
  set iterm [$inst findITerm $name]
  if {$iterm eq "NULL"} {
    stop "[$inst getName] has no pin $name"
  }
  return $iterm
}

proc net_of {inst name} {
  set net [[pin $inst $name] getNet]
  if {$net eq "NULL"} {
    stop "[$inst getName]/$name is open"
  }
  return $net
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc driver_cell {net} {
  set iterm [driver $net]
  if {$iterm eq ""} {
    stop "net [$net getName] has no driving cell"
  }
  return [$iterm getInst]
}

proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend found $iterm
    }
  }
  return $found
}

proc master_is {inst pattern} {
  return [string match $pattern [[$inst getMaster] getName]]
}

proc expect_master {inst pattern} {
  if {![master_is $inst $pattern]} {
    stop "[$inst getName] is a [[$inst getMaster] getName], expected $pattern"
  }
}

# The first driver behind a net that is not one of the repeaters, and the
# pin on its net that leads to the net we started from. Logic is traced
# through buffers and delay cells only, scan chains through inverters too.
set buffers {^(BUF|HB\d)}
set repeaters {^(BUF|HB\d|INV)}

proc source_of {net pattern} {
  set sink ""
  while {1} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list $bterm $sink]
      }
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      stop "net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    if {![regexp $pattern [[$inst getMaster] getName]]} {
      return [list $iterm $sink]
    }
    set sink [pin $inst A]
    set net [$sink getNet]
  }
}

proc inverter_of {net source} {
  set inverter [driver_cell $net]
  expect_master $inverter INV*
  if {[net_of $inverter A] ne $source} {
    stop "[$inverter getName] does not invert [$source getName]"
  }
  return $inverter
}

# Edits
# Every net whose pins change is recorded, for the reroute
set touched [dict create]
set rerouted [dict create]
set added {}

proc touch {net} {
  dict set ::touched [$net getName] $net
  dict set ::rerouted [$net getName] 1
}

proc connect {inst name net} {
  set iterm [pin $inst $name]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    touch $old
    $iterm disconnect
  }
  $iterm connect $net
  touch $net
}

proc add_net {name} {
  if {[$::block findNet $name] ne "NULL"} {
    stop "net $name exists already"
  }
  return [odb::dbNet_create $::block $name]
}

# A new cell starts at the middle of the cells it is to sit near;
# legalization then finds its site
proc add_cell {master_name name anchors} {
  set master [$::db findMaster $master_name]
  if {$master eq "NULL"} {
    stop "no cell $master_name"
  }
  if {[$::block findInst $name] ne "NULL"} {
    stop "instance $name exists already"
  }
  set inst [odb::dbInst_create $::block $master $name]
  set x 0
  set y 0
  foreach anchor $anchors {
    set box [$anchor getBBox]
    incr x [expr {([$box xMin] + [$box xMax]) / 2}]
    incr y [expr {([$box yMin] + [$box yMax]) / 2}]
  }
  set count [llength $anchors]
  $inst setLocation [expr {$x / $count}] [expr {$y / $count}]
  $inst setPlacementStatus PLACED
  lappend ::added $inst
  return $inst
}

# A gate from pin and net pairs; returns its output net
proc gate {master name inputs anchors} {
  foreach pattern $::dont_use {
    if {[string match $pattern $master]} {
      stop "$master is on the dont_use list"
    }
  }
  set inst [add_cell $master eco_$name $anchors]
  foreach {pin net} $inputs {
    connect $inst $pin $net
  }
  set output [add_net eco_${name}_out]
  connect $inst Y $output
  return $output
}

# A copy of a gate on the same cell, with some of its input nets replaced
proc clone_gate {template name replace anchors} {
  set inputs {}
  foreach iterm [$template getITerms] {
    if {![$iterm isInputSignal]} continue
    set net [$iterm getNet]
    if {[dict exists $replace $net]} {
      set net [dict get $replace $net]
    }
    lappend inputs [[$iterm getMTerm] getName] $net
  }
  return [gate [[$template getMaster] getName] $name $inputs $anchors]
}

# A register's name within its unit, without brackets and cell suffix
proc short_name {inst} {
  regsub {\$.*$} [lindex [split [$inst getName] .] end] "" name
  return [string map {\\ "" [ "" ] ""} $name]
}

proc distance {a b} {
  set one [$a getBBox]
  set other [$b getBBox]
  return [expr {abs([$one xMin] - [$other xMin]) + abs([$one yMin] - [$other yMin])}]
}

# A scan flop on the cell, clock and scan enable of a neighbour; its scan
# input is joined when it is stitched
proc add_flop {name neighbour anchors} {
  set flop [add_cell [[$neighbour getMaster] getName] $name $anchors]
  connect $flop CLK [net_of $neighbour CLK]
  connect $flop SE [net_of $neighbour SE]
  connect $flop QN [add_net eco_[short_name $flop]_qn]
  return $flop
}

# Start state: fillers out, places and wires of everything else
remove_fillers
set places [dict create]
foreach inst [$block getInsts] {
  dict set places $inst [list [$inst getLocation] [$inst getPlacementStatus]]
}
set wires [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires [$net getName] [list [$wire getLength] [$wire count]]
  }
}

global_route -start_incremental

# Ring node: shadow_squelch
# It copies the load logic of LOCK's length bit 0: an AO32 whose A2 and A3
# take payload bit 16 and whose B1 takes the register's own value, both
# through inverters on QN pins
set length_shadow [register {u_ring.shadow_lock_length[0]}]
set shadow_logic [driver_cell [net_of $length_shadow D]]
expect_master $shadow_logic AO32x*
set payload16 [register {u_ring.in_data[16]}]
set payload24 [register {u_ring.in_data[24]}]
set payload_net [net_of $shadow_logic A2]
if {[net_of $shadow_logic A3] ne $payload_net} {
  stop "[$shadow_logic getName] A2 and A3 differ"
}
set payload_inverter [inverter_of $payload_net [net_of $payload16 QN]]
set length_value [net_of $shadow_logic B1]
set length_inverter [inverter_of $length_value [net_of $length_shadow QN]]

set shadow [add_flop "u_ring.shadow_squelch[cell_suffix $length_shadow]" $length_shadow [list $length_shadow]]
set payload_bit [clone_gate $payload_inverter payload24 \
  [dict create [net_of $payload16 QN] [net_of $payload24 QN]] [list $payload24 $shadow]]
set shadow_value [clone_gate $length_inverter shadow_squelch \
  [dict create [net_of $length_shadow QN] [net_of $shadow QN]] [list $shadow]]
connect $shadow D [clone_gate $shadow_logic shadow_squelch_next \
  [dict create $payload_net $payload_bit $length_value $shadow_value] [list $shadow]]

# Ring node: xfer_squelch
# The transfer bit of length bit 0 is an AO32 too: its own value on A2 and
# A3, the shadow's on B1
set length_xfer [register {u_ring.xfer_lock_length[0]}]
set xfer_logic [driver_cell [net_of $length_xfer D]]
expect_master $xfer_logic AO32x*
set xfer_own [net_of $xfer_logic A2]
if {[net_of $xfer_logic A3] ne $xfer_own} {
  stop "[$xfer_logic getName] A2 and A3 differ"
}
set xfer_inverter [inverter_of $xfer_own [net_of $length_xfer QN]]
if {[net_of $xfer_logic B1] ne $length_value} {
  stop "[$xfer_logic getName] B1 is not the shadow's value"
}

set xfer [add_flop "u_ring.xfer_squelch[cell_suffix $length_xfer]" $length_xfer [list $length_xfer]]
set xfer_value [clone_gate $xfer_inverter xfer_squelch \
  [dict create [net_of $length_xfer QN] [net_of $xfer QN]] [list $xfer]]
connect $xfer D [clone_gate $xfer_logic xfer_squelch_next \
  [dict create $xfer_own $xfer_value $length_value $shadow_value] [list $xfer]]

# Ring node: read data
# A read of this node (valid, operation 01, node equal to ring_node_id) at
# address 0x00 or 0x07. The flit register has QN only, so the node bits
# are compared as XOR(QN, id), which is 1 on a match.
proc flit_bit {index} {
  return [net_of [register "u_ring.in_data\[$index\]"] QN]
}

proc flit_cells {indices} {
  return [lmap index $indices { register "u_ring.in_data\[$index\]" }]
}

set node_match {}
for {set bit 0} {$bit < 6} {incr bit} {
  set port [$block findBTerm "ring_node_id\[$bit\]"]
  if {$port eq "NULL"} {
    stop "no port ring_node_id\[$bit\]"
  }
  set id [$port getNet]
  set anchors [flit_cells [expr {40 + $bit}]]
  set id_loads [loads $id]
  if {[llength $id_loads] == 1 && [master_is [[lindex $id_loads 0] getInst] BUF*]} {
    set id [net_of [[lindex $id_loads 0] getInst] Y]
    lappend anchors [driver_cell $id]
  }
  lappend node_match [gate XOR2x1_ASAP7_75t_L node_match$bit [list A [flit_bit [expr {40 + $bit}]] B $id] $anchors]
}
set match_low [gate AND3x1_ASAP7_75t_L node_match_low [list A [lindex $node_match 0] B [lindex $node_match 1] \
  C [lindex $node_match 2]] [flit_cells {40 41 42}]]
set match_high [gate AND3x1_ASAP7_75t_L node_match_high [list A [lindex $node_match 3] B [lindex $node_match 4] \
  C [lindex $node_match 5]] [flit_cells {43 44 45}]]
set in_valid [register u_ring.in_valid]
set valid_read [gate NOR2x1_ASAP7_75t_L valid_read [list A [net_of $in_valid QN] B [flit_bit 46]] \
  [concat $in_valid [flit_cells 46]]]
set address_high_zero [gate AND5x1_ASAP7_75t_L address_high_zero [list A [flit_bit 35] B [flit_bit 36] \
  C [flit_bit 37] D [flit_bit 38] E [flit_bit 39]] [flit_cells {35 36 37 38 39}]]
set register_read [gate AND5x1_ASAP7_75t_L register_read [list A $match_low B $match_high C $valid_read \
  D $address_high_zero E [flit_bit 47]] [flit_cells {40 45 46 47 35 39}]]
set address_id [gate AND3x1_ASAP7_75t_L address_id [list A [flit_bit 32] B [flit_bit 33] C [flit_bit 34]] \
  [flit_cells {32 33 34}]]
set address_lock [gate NOR3x1_ASAP7_75t_L address_lock [list A [flit_bit 32] B [flit_bit 33] C [flit_bit 34]] \
  [flit_cells {32 33 34}]]

# ID 0x504E4302 in place of 0x504E4301: bit 0 cleared and bit 1 set on an
# ID read, and LOCK[24] reads shadow_squelch
set out0 [register {u_ring.ring_out_data[0]}]
set out1 [register {u_ring.ring_out_data[1]}]
set out24 [register {u_ring.ring_out_data[24]}]
set id_read_n [gate NAND2x1_ASAP7_75t_L id_read_n [list A $register_read B $address_id] [list $out0]]
set old [net_of $out0 D]
connect $out0 D [gate AND2x2_ASAP7_75t_L read_data0 [list A $old B $id_read_n] [list $out0 [driver_cell $old]]]
set old [net_of $out1 D]
connect $out1 D [gate AO21x1_ASAP7_75t_L read_data1 [list A1 $register_read A2 $address_id B $old] \
  [list $out1 [driver_cell $old]]]
set old [net_of $out24 D]
connect $out24 D [gate AO31x2_ASAP7_75t_L read_data24 [list A1 $register_read A2 $address_lock A3 $shadow_value \
  B $old] [list $out24 [driver_cell $old]]]

# Core: cfg_squelch
# The OAI22 of cfg_lock_length[0] takes its own QN on one pin and the
# transfer bit's QN on another, through buffers where the crossing needed
# them; the other two pins carry the load and reset terms
set length_config [register {u_ctrl.cfg_lock_length[0]}]
set config_logic [driver_cell [net_of $length_config D]]
expect_master $config_logic OAI22x*
set config_own ""
set config_xfer ""
foreach iterm [$config_logic getITerms] {
  if {![$iterm isInputSignal]} continue
  set net [$iterm getNet]
  if {$net eq [net_of $length_config QN]} {
    lappend config_own $net
  } elseif {[lindex [source_of $net $buffers] 0] eq [pin $length_xfer QN]} {
    lappend config_xfer $net
  }
}
if {[llength $config_own] != 1 || [llength $config_xfer] != 1} {
  stop "[$config_logic getName] does not take its own and the transfer bit's QN once each"
}

set config [add_flop "u_ctrl.cfg_squelch[cell_suffix $length_config]" $length_config [list $length_config]]
connect $config D [clone_gate $config_logic cfg_squelch_next \
  [dict create $config_own [net_of $config QN] $config_xfer [net_of $xfer QN]] [list $config]]

# Core reset
# rst leaves the synchronizer's select gate and reaches the core through a
# tree of buffers; its NOR2 loads below take the branch nearest to them
set reset_select [$block findInst u_ctrl.u_sync_reset.u_select]
if {$reset_select eq "NULL"} {
  stop "no u_ctrl.u_sync_reset.u_select"
}
expect_master $reset_select AOI22x*
set reset_nets {}
set pending [list [net_of $reset_select Y]]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  lappend reset_nets $net
  foreach iterm [loads $net] {
    if {[regexp $buffers [[[$iterm getInst] getMaster] getName]]} {
      lappend pending [net_of [$iterm getInst] Y]
    }
  }
}

proc nearest_reset {inst} {
  set best ""
  foreach net $::reset_nets {
    foreach iterm [$net getITerms] {
      set distance [distance $inst [$iterm getInst]]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $net]
      }
    }
  }
  return [lindex $best 1]
}

# PLL: locked, carried three steps
# locked = lock_count >= cfg_lock_length, that is, no borrow out of
# lock_count - cfg_lock_length: borrow[i+1] = MAJ(!lock_count[i],
# cfg_lock_length[i], borrow[i]) with borrow[0] = 0, and locked =
# !borrow[8]. lock_count's QN gives !lock_count as it is.
set lock_count {}
set lock_length {}
for {set bit 0} {$bit < 8} {incr bit} {
  lappend lock_count [register "u_pll.lock_count\[$bit\]"]
  lappend lock_length [register "u_ctrl.cfg_lock_length\[$bit\]"]
}
set step_clock [net_of [lindex $lock_count 0] CLK]
foreach flop $lock_count {
  if {[net_of $flop CLK] ne $step_clock} {
    stop "the lock_count flops are on more than one clock net"
  }
}

set borrow ""
for {set bit 0} {$bit < 8} {incr bit} {
  set count_flop [lindex $lock_count $bit]
  set length_flop [lindex $lock_length $bit]
  set count_n [net_of $count_flop QN]
  set length_bit [gate INVx1_ASAP7_75t_L lock_length$bit [list A [net_of $length_flop QN]] \
    [list $length_flop $count_flop]]
  if {$bit == 0} {
    set borrow [gate AND2x2_ASAP7_75t_L lock_borrow1 [list A $count_n B $length_bit] [list $count_flop]]
  } else {
    set borrow [gate MAJx2_ASAP7_75t_L lock_borrow[expr {$bit + 1}] [list A $count_n B $length_bit C $borrow] \
      [list $count_flop]]
  }
}

set delayed {}
set next $borrow
for {set stage 0} {$stage < 3} {incr stage} {
  set flop [add_flop "u_pll.locked_delay\\\[$stage\\\]\$_SDFF_PP0_" [lindex $lock_count 0] $lock_count]
  connect $flop D [gate NOR2x1_ASAP7_75t_L locked_delay${stage}_next [list A $next B [nearest_reset $flop]] \
    [list $flop]]
  lappend delayed $flop
  set next [net_of $flop QN]
}

# Squelch, beside the PLL
set config_value [gate INVx1_ASAP7_75t_L cfg_squelch [list A [net_of $config QN]] [list $config]]
set last_delay [lindex $delayed end]
set squelch [gate AND2x2_ASAP7_75t_L squelch [list A $config_value B [net_of $last_delay QN]] [list $last_delay]]

# Slices: keep terms
# Each round_valid QN feeds the root OR2 of its slice's keep tree, beside
# rst, and the scan chain. The root then sees !round_valid | squelch.
proc scan_only {iterm} {
  set inst [$iterm getInst]
  if {[[$iterm getMTerm] getName] eq "SI"} {
    return 1
  }
  if {![regexp $::repeaters [[$inst getMaster] getName]]} {
    return 0
  }
  foreach load [loads [net_of $inst Y]] {
    if {![scan_only $load]} {
      return 0
    }
  }
  return 1
}

for {set slice 0} {$slice < 4} {incr slice} {
  set valid [register "u_slice\[$slice\].round_valid"]
  set valid_n [net_of $valid QN]
  set roots [lmap iterm [loads $valid_n] { if {[scan_only $iterm]} continue; set iterm }]
  if {[llength $roots] != 1} {
    stop "round_valid of slice $slice has [llength $roots] loads outside the chain"
  }
  set root_pin [lindex $roots 0]
  set root [$root_pin getInst]
  expect_master $root OR2x*
  set other [lmap iterm [$root getITerms] {
    if {![$iterm isInputSignal] || $iterm eq $root_pin} continue
    $iterm getNet
  }]
  if {[lsearch -exact $reset_nets $other] < 0} {
    stop "[$root getName], the keep root of slice $slice, does not take rst"
  }
  set keep [gate OR2x2_ASAP7_75t_L keep$slice [list A $valid_n B $squelch] [list $root]]
  connect $root [[$root_pin getMTerm] getName] $keep
}

# Scan chains
# A chain ends in an AND2 with scan_en ahead of scan_out. Its end is the
# last flop and the pin on that flop's QN net that leads on to the gate.
proc chain_end {index} {
  set port [$::block findBTerm "scan_out\[$index\]"]
  lassign [source_of [$port getNet] $::repeaters] gate_pin
  set gate [$gate_pin getInst]
  expect_master $gate AND2x*
  set chain_pin ""
  foreach iterm [$gate getITerms] {
    if {![$iterm isInputSignal]} continue
    lassign [source_of [$iterm getNet] $::repeaters] source
    if {[string match *dbBTerm* $source] && [$source getName] eq "scan_en"} continue
    set chain_pin $iterm
  }
  if {$chain_pin eq ""} {
    stop "the output gate of chain $index has no chain input"
  }
  lassign [source_of [$chain_pin getNet] $::repeaters] last sink
  if {$sink eq ""} {
    set sink $chain_pin
  }
  if {![string match *dbITerm* $last] || [[$last getMTerm] getName] ne "QN"} {
    stop "chain $index does not end on a flop"
  }
  return [list [$last getInst] $sink]
}

proc chain_length {index} {
  set count 0
  lassign [chain_end $index] flop
  while {1} {
    incr count
    lassign [source_of [net_of $flop SI] $::repeaters] source
    if {[string match *dbBTerm* $source]} {
      if {[$source getName] ne "scan_in\[$index\]"} {
        stop "chain $index starts at [$source getName]"
      }
      return $count
    }
    if {[[$source getMTerm] getName] ne "QN"} {
      stop "chain $index passes through [[$source getInst] getName]"
    }
    set flop [$source getInst]
  }
}

# A new flop far from the chain's end would hang a long wire on QN pins
# that also drive logic, so such a hop gets a buffer at each end
set scan_buffer BUFx2_ASAP7_75t_L
set scan_reach [expr {20 * [$block getDbUnitsPerMicron]}]

proc clock_port {flop} {
  set net [net_of $flop CLK]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set inst [driver_cell $net]
    set net [net_of $inst [expr {[master_is $inst ICG*] ? "CLK" : "A"}]]
  }
}

proc append_to_chain {index flop} {
  lassign [chain_end $index] last sink
  if {[clock_port $last] ne [clock_port $flop]} {
    stop "chain $index runs on [clock_port $last], [$flop getName] on [clock_port $flop]"
  }
  set into [net_of $last QN]
  set onward [net_of $flop QN]
  if {[distance $last $flop] > $::scan_reach} {
    set name [short_name $flop]
    set into [gate $::scan_buffer ${name}_chain_in [list A $into] [list $last]]
    set onward [gate $::scan_buffer ${name}_chain_out [list A $onward] [list $flop]]
  }
  connect $flop SI $into
  connect [$sink getInst] [[$sink getMTerm] getName] $onward
}

set lengths_before [lmap index {0 1 2 3 4 5 6 7} { chain_length $index }]

# The ring flops go to chain 7, on ring_clk. Each core flop goes to its own
# chain among 0 to 6, the nearest pairs of flop and chain end first.
append_to_chain 7 $shadow
append_to_chain 7 $xfer

set pairs {}
foreach flop [concat $config $delayed] {
  for {set index 0} {$index < $scan_chains_core} {incr index} {
    lappend pairs [list [distance $flop [lindex [chain_end $index] 0]] $flop $index]
  }
}
set stitched [dict create]
set used {}
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance flop index
  if {[dict exists $stitched $flop] || $index in $used} continue
  append_to_chain $index $flop
  dict set stitched $flop $index
  lappend used $index
}
set lengths_after [lmap index {0 1 2 3 4 5 6 7} { chain_length $index }]

# Placement
# Every other cell is locked, so legalization moves only the cells given
proc legalize {cells} {
  set free [dict create]
  foreach inst $cells {
    dict set free $inst 1
  }
  set held [dict create]
  foreach inst [$::block getInsts] {
    if {[dict exists $free $inst]} continue
    dict set held $inst [list [$inst getLocation] [$inst getPlacementStatus]]
    $inst setPlacementStatus LOCKED
  }
  detailed_placement
  dict for {inst place} $held {
    $inst setPlacementStatus [lindex $place 1]
    if {[$inst getLocation] ne [lindex $place 0]} {
      stop "legalization moved [$inst getName]"
    }
  }
}

legalize $added
global_connect

# Constraints of both modes
# They are read only now because the clock crossing exceptions list the
# registers of u_ctrl and u_ring as they are when the file is read, and
# cfg_squelch and xfer_squelch must be among them
set ::clock_tree_built 1
read_sdc -mode func $func_sdc
read_sdc -mode shift $shift_sdc
define_scene shift_slow -mode shift -liberty $libs
define_scene shift_fast -mode shift -liberty $fast_libs

# Routing
# Only the nets whose pins changed lose their wires and are routed anew.
# A routed design can stop the router with DRT-1231 on nets that were not
# touched; their wires are then destroyed too and the route is run again.
proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
}

proc route_touched {} {
  global block reports bottom_layer top_layer
  destroy_wires [dict values $::touched]
  global_route -end_incremental
  for {set attempt 1} {1} {incr attempt} {
    if {![catch {
      detailed_route -output_drc $reports/eco_route_drc.rpt -bottom_routing_layer $bottom_layer \
        -top_routing_layer $top_layer -verbose 1
    } message]} break
    if {$attempt == 3 || ![string match *DRT-1231* $message]} {
      error $message
    }
    set blocked {}
    foreach word [regexp -all -inline {\S+} $message] {
      set word [string trim $word {.,:;()'"}]
      set net [$block findNet $word]
      if {$net eq "NULL" && [regexp {^(.+)/([^/]+)$} $word -> inst_name pin_name]} {
        set inst [$block findInst $inst_name]
        if {$inst ne "NULL" && [$inst findITerm $pin_name] ne "NULL"} {
          set net [[$inst findITerm $pin_name] getNet]
        }
      }
      if {$net ne "NULL" && ![dict exists $::touched [$net getName]]} {
        dict set blocked [$net getName] $net
      }
    }
    if {![dict size $blocked]} {
      error $message
    }
    puts "ECO: DRT-1231 on [dict keys $blocked], routed again"
    global_route -start_incremental
    destroy_wires [dict values $blocked]
    global_route -end_incremental
    set ::touched [dict merge $::touched $blocked]
    foreach name [dict keys $blocked] {
      dict set ::rerouted $name 1
    }
  }
}

route_touched

# Parasitics and timing
proc extracted_timing {} {
  global extraction_rules flow_dir
  extract_parasitics -ext_model_file $extraction_rules
  write_spef $flow_dir/eco.spef
  read_spef $flow_dir/eco.spef
}
extracted_timing

# Repair
# Release 1.0 met every limit, so a miss here lies on the change. With
# every start cell dont_touch, repair can only add buffers and delay cells,
# and only the nets whose pins it changes are routed again.
proc misses {} {
  report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/eco_electrical.rpt
  if {[file size $::reports/eco_electrical.rpt] > 0} {
    return 1
  }
  foreach scene [sta::scenes] {
    if {[sta::worst_slack_scene $scene max] < 0 || [sta::worst_slack_scene $scene min] < 0} {
      return 1
    }
  }
  return 0
}

proc net_pins {} {
  set pins [dict create]
  foreach net [$::block getNets] {
    if {[$net isSpecial]} continue
    dict set pins [$net getName] [lsort [lmap iterm [$net getITerms] { $iterm getId }]]
  }
  return $pins
}

set repair_cells {}
if {[misses]} {
  set pins_before [net_pins]
  set kept [dict create]
  foreach inst [$block getInsts] {
    dict set kept $inst [$inst isDoNotTouch]
    if {[dict exists $places $inst]} {
      $inst setDoNotTouch 1
    }
  }

  global_route -start_incremental
  repair_design
  repair_timing -setup
  repair_hold
  dict for {inst flag} $kept {
    $inst setDoNotTouch $flag
  }
  foreach inst [$block getInsts] {
    if {![dict exists $kept $inst]} {
      lappend repair_cells $inst
    }
  }
  legalize $repair_cells
  global_connect

  set touched [dict create]
  dict for {name pins} [net_pins] {
    if {![dict exists $pins_before $name] || [dict get $pins_before $name] ne $pins} {
      touch [$block findNet $name]
    }
  }
  route_touched
  extracted_timing
  set added [concat $added $repair_cells]
}
set met [expr {![misses]}]
if {!$met} {
  puts "ECO: the change still misses timing or a limit; see $reports/eco_electrical.rpt and the slack table"
}

# Old wires that the router moved to make way
set shifted {}
dict for {name signature} $wires {
  if {[dict exists $rerouted $name]} continue
  set wire [[$block findNet $name] getWire]
  if {$wire eq "NULL" || [list [$wire getLength] [$wire count]] ne $signature} {
    lappend shifted $name
  }
}
if {[llength $shifted]} {
  puts "ECO: the router changed the wires of [llength $shifted] other nets: $shifted"
}

set scenes [list func slow SS func fast FF shift shift_slow SS shift shift_fast FF]
set slacks {}
foreach {mode scene corner} $scenes {
  set handle [sta::find_scene $scene]
  lappend slacks [list $mode $corner [expr {1e12 * [sta::worst_slack_scene $handle max]}] \
    [expr {1e12 * [sta::worst_slack_scene $handle min]}]]
}

# Paths through the new cells, and their limits
set new_pins {}
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend new_pins [get_pins [string map {\\ ""} [$inst getName]]/[[$iterm getMTerm] getName]]
    }
  }
}
report_checks -path_delay max -through $new_pins -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -through $new_pins -group_path_count 20 -sort_by_slack -fields {slew cap fanout} \
  -digits 1 > $reports/eco_hold.rpt

# Fill and checks
filler_placement $fill_cells
check_placement
detailed_route -check_only -output_drc $reports/eco_drc.rpt
set handle [open $reports/eco_drc.rpt]
set violations [regexp -all -line {^\s*violation type} [read $handle]]
close $handle
set antenna_violations [check_antennas -report_file $reports/eco_antenna.rpt]

# Start cells against their first place
set moved {}
set removed {}
set present [dict create]
foreach inst [$block getInsts] {
  dict set present $inst 1
}
dict for {inst place} $places {
  if {![dict exists $present $inst]} {
    lappend removed $inst
  } elseif {[$inst getLocation] ne [lindex $place 0] || [$inst getPlacementStatus] ne [lindex $place 1]} {
    lappend moved [$inst getName]
  }
}

# Report

set added_masters [dict create]
foreach inst $added {
  dict incr added_masters [[$inst getMaster] getName]
}
set report [open $reports/eco.txt w]
foreach channel [list stdout $report] {
  puts $channel "Release 1.1 squelch ECO on $::env(ECO_START)"
  puts $channel ""
  puts $channel "Cells added: [llength $added]"
  dict for {master count} [lsort -stride 2 -index 0 $added_masters] {
    puts $channel [format "  %-26s %3d" $master $count]
  }
  puts $channel "Cells added by repair: [llength $repair_cells]"
  puts $channel "Start cells moved: [llength $moved], removed: [llength $removed]"
  puts $channel "Nets routed anew: [dict size $rerouted]"
  puts $channel "Other nets whose wires the router changed: [llength $shifted] $shifted"
  puts $channel "Router violations after fill: $violations"
  puts $channel "Antenna violations: $antenna_violations"
  puts $channel ""
  puts $channel "Scan chains (flops before, after):"
  for {set index 0} {$index < 8} {incr index} {
    puts $channel [format "  %d  %4d  %4d" $index [lindex $lengths_before $index] [lindex $lengths_after $index]]
  }
  dict for {flop index} $stitched {
    puts $channel "  [string map {\\ ""} [$flop getName]] ends chain $index"
  }
  puts $channel ""
  puts $channel "Worst slack from the extracted parasitics (ps), [expr {$met ? "all met" : "NOT MET"}]:"
  puts $channel [format "  %-6s %-6s %8s %8s" mode corner setup hold]
  foreach row $slacks {
    puts $channel [format "  %-6s %-6s %8.1f %8.1f" {*}$row]
  }
  puts $channel ""
  puts $channel "Run time: [expr {[clock seconds] - $started}] s"
}
close $report

# A change that misses timing or a limit, or leaves a routing or antenna
# violation, stops the stage with its report written and no database, so
# that make stops as at every other stage
if {!$met || $violations || $antenna_violations} {
  stop "not met: timing or limits [expr {$met ? "met" : "missed"}], $violations router and $antenna_violations antenna violations; see $reports/eco.txt"
}

# Results
global_connect
write_db $flow_dir/eco.odb
write_def $flow_dir/final.def
write_verilog $flow_dir/final.v
