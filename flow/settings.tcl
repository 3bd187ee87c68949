# Layout settings of pnc, read by every stage

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir $flow_dir/reports
set_thread_count $::env(THREADS)

# Options that only the team's layout tool takes are bound in tools/, by
# command; a step passes them on with tool_options
set layout_options {}
if {[info exists ::env(LAYOUT_OPTIONS)]} {
  source $::env(LAYOUT_OPTIONS)
}
proc tool_options {command} {
  if {[dict exists $::layout_options $command]} {
    return [dict get $::layout_options $command]
  }
  return {}
}

# Kit views: slow corner, LVT and SLVT cells, then the two memories
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set memory_masters {fakeregfile_128x64 fakeram_256x64}
set memory_lefs [lmap name $memory_masters { string cat $platform/lef/$name.lef }]
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $platform/lib/NLDM/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $platform/lib/NLDM/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
}
lappend libs $platform/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
foreach name $memory_masters {
  lappend libs $platform/lib/NLDM/$name.lib
}
set func_sdc constraints/func.sdc
set shift_sdc constraints/shift.sdc

# The fast corner, for hold. The memories have a typical view only, which
# serves both corners.
set fast_libs [lmap lib $libs { string map {_SS_ _FF_} $lib }]

# Cells the layout steps may not add: the kit's weak sizes, scan and gate
# cells, and flops without a scan twin
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}

# Floorplan
set site asap7sc7p5t
set utilization 0.56
set aspect 1.4
set core_margin 1.08
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25
set memory_pin_pitch 0.048

# Keep-outs around the memories: beside them for the pins and their supply
# straps, and two rows under the history memory. The delay memories abut,
# so none lies between them.
set macro_halo_x 2.0
set macro_halo_y 0.54

# The strip west of the delay memories holds, per band, the 64 port flops
# and 20 partial-sum flops (84 x 0.36 um2), their adders (about 12 um2) and
# five buffers for each of the memory's 80 inputs (about 35 um2). At half
# the rows filled that is 5 um, and the memory's halo and the end taps make
# it 9.18 um (170 sites).
set west_strip 9.18

# Routing keep-out on M5 over each memory's pin column, as wide as the free
# M4 margin at the memory's edge
set memory_pin_keepout 0.1

# Between the history memory's pins and the middle of the north edge, room
# for the clock and advance enable pins and the enable register under them
set history_gap 4.32

# Pins on the side edges run on M4, those on the north and south edges on M5
set pin_layer_side M4
set pin_layer_top M5

# Signals stay below M8 and M9, which carry power. M1 holds the cells' pins
# and rails, so routes start on M2.
set signal_layers M2-M7
set clock_layers M4-M7

# Scan
set scan_flop_map {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}
set sync_patterns {*sync*.stage*}
set scan_chains_core 7

# The scan twin of a flop that the swap replaces, or nothing. SDFH has the
# same QN output as DFFHQN, so the swap keeps every connection.
proc scan_twin {inst} {
  set master [[$inst getMaster] getName]
  if {![regexp {^(DFFHQNx\d)(_ASAP7_75t_\w+)$} $master -> kind flavour]} {
    return ""
  }
  foreach pattern $::sync_patterns {
    if {[string match $pattern [$inst getName]]} {
      return ""
    }
  }
  return [dict get $::scan_flop_map $kind]$flavour
}

# Placement
set place_density 0.62
set port_buffer BUFx2_ASAP7_75t_L

# Reading a stage's database, with the functional constraints unless a
# stage edits the netlist before it times anything, at the slow corner or
# at both
proc load_stage {name {timing 1} {corners {}}} {
  global libs fast_libs flow_dir func_sdc dont_use platform signal_layers clock_layers
  if {$corners eq "both"} {
    define_corners slow fast
    foreach lib $libs {
      read_liberty -corner slow $lib
    }
    foreach lib $fast_libs {
      read_liberty -corner fast $lib
    }
  } else {
    foreach lib $libs {
      read_liberty $lib
    }
  }
  read_db $flow_dir/$name.odb
  if {$timing} {
    read_sdc $func_sdc
  }
  source $platform/setRC.tcl
  set_dont_use $dont_use
  set_routing_layers -signal $signal_layers -clock $clock_layers

  # The kit gives M8 and M9 no resistance, which the grid's drop needs
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
}

proc save_stage {name} {
  global flow_dir
  global_connect
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
  write_verilog $flow_dir/$name.v
}

# Clock tree
# LVT buffers, sized by load. The trunk runs on M5 and up, and its wires
# are estimated as M5 rather than by the platform's clock default, which is
# nearly three times as resistive.
set clock_root_buffer BUFx16f_ASAP7_75t_L
set clock_buffers {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L}
set clock_wire_layer M5

# The memories need 50 ps of hold on every input at every corner. Clocked
# 50 ps before the registers at SS, which is about 30 ps at FF, they meet
# most of it with the flops' own clock-to-output. Their buffer is fed from
# a tree net that passes within memory_clock_reach (um) of their pins.
set memory_clock_lead 50
set memory_clock_reach 60
set memory_clock_buffer BUFx12f_ASAP7_75t_L

# Repair behind the tree: what setup and hold keep in hand for the routes
# and the extraction to come
set setup_margin 10
set hold_margin 5

# Hold repair may take the kit's delay cells, which the bar on weak sizes
# above would keep out, so that an input short by 20 ps gets one cell
# rather than a chain of buffers
set hold_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L HB4xp67_ASAP7_75t_L}
proc repair_hold {} {
  unset_dont_use $::hold_cells
  repair_timing -hold -hold_margin $::hold_margin
  set_dont_use $::hold_cells
}

# Routing and finish. Filler comes in both thresholds, since it must match
# the implant of the cells beside it.
set fill_cells {FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_SL FILLERxp5_ASAP7_75t_SL}
set extraction_rules $platform/rcx_patterns.rules
lassign [split $signal_layers -] bottom_layer top_layer
