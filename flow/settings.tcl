# Layout settings of pnc, read by every stage

set design $::env(DESIGN)
set platform $::env(PLATFORM_DIR)
set flow_dir $::env(FLOW_DIR)
file mkdir $flow_dir $flow_dir/reports
set_thread_count $::env(THREADS)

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
set macro_halo 2.0

# The strip west of the delay memories holds, per band, the 64 port flops
# and 20 partial-sum flops (84 x 0.36 um2), their adders (about 12 um2) and
# five buffers for each of the memory's 80 inputs (about 35 um2). At half
# the rows filled that is 5 um, and the memory's halo and the end taps make
# it 9.18 um (170 sites).
set west_strip 9.18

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
# stage edits the netlist before it times anything
proc load_stage {name {timing 1}} {
  global libs flow_dir func_sdc dont_use platform signal_layers clock_layers
  foreach lib $libs {
    read_liberty $lib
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
  write_db $flow_dir/$name.odb
  write_def $flow_dir/$name.def
  write_verilog $flow_dir/$name.v
}
