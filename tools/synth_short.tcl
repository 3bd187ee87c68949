# gatesyn: RTL to the slow-corner netlist of release 1.6, on its memories
# Environment: DESIGN, RTL_FILES, SYNTH_SDC, SYNTH_DIR, PLATFORM_DIR, THREADS

set top $::env(DESIGN)
set out $::env(SYNTH_DIR)
set lib_dir $::env(PLATFORM_DIR)/lib/NLDM
set lef_dir $::env(PLATFORM_DIR)/lef
file mkdir $out
set_thread_count $::env(THREADS)

# Libraries at SS, LVT first so that its flops and tie cells are the ones
# taken. SLVT logic is allowed, but no SLVT sequential library is read.
set libs {}
foreach vt {LVT SLVT} {
  lappend libs $lib_dir/asap7sc7p5t_AO_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_SS_nldm_220122.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_OA_${vt}_SS_nldm_211120.lib.gz
  lappend libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_SS_nldm_211120.lib.gz
  if {$vt eq "LVT"} {
    lappend libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib
  }
}

# Macros last: their Liberty is in ns, and the first file sets the units
lappend libs $lib_dir/fakeregfile_64x64.lib $lib_dir/fakeram7_128x64.lib

# DFFHQx4 and DFFLQx4 have no scan twin, so the scan swap after the
# floorplan could not replace them. The history's falling-edge copy of the
# core reset is the one DFFLQN, and it stays out of the chains with the
# synchronizers. SDF cells are left to that swap, and clock gates come only
# from the RTL's wrappers.
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQx4* DHL* DLL*}
read_liberty -dont_use $dont_use {*}$libs
read_lef $lef_dir/asap7_tech_1x_201209.lef
read_lef $lef_dir/asap7sc7p5t_28_L_1x_220121a.lef $lef_dir/asap7sc7p5t_28_SL_1x_220121a.lef
read_lef $lef_dir/fakeregfile_64x64.lef $lef_dir/fakeram7_128x64.lef
set_tie_cells -high {TIEHIx1_ASAP7_75t_L H} -low {TIELOx1_ASAP7_75t_L L} -per_port

# Registers keep their names and polarity for the equivalence check
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

read_rtl -top $top {*}$::env(RTL_FILES)
link_design

# The reset synchronizers' test-mode select is built from kit cells in the
# RTL, so that case analysis on test_mode cuts the reset pins' direct path
set_dont_touch [get_cells -hierarchical {*u_select *u_test_mode_n}]

read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

# gatesyn's case analysis cuts a path only at the held pin, so it would
# still time each reset pin through its synchronizer's select into all the
# logic behind it, which test_mode = 0 closes for the layout and sign-off
# timers. Those paths are cut here; the synchronizers' clears stay timed.
set beyond_select {}
foreach cell [concat [all_registers] [get_cells -hierarchical *.u_icg]] {
  set name [get_full_name $cell]
  if {![string match u_ctrl.u_sync_reset.stage* $name] && ![string match u_ring.u_sync_reset.stage* $name]} {
    lappend beyond_select $cell
  }
}
set_false_path -from [get_ports {rst_n ring_rst_n}] -to $beyond_select

# Synthesis times with a late derate 5% over the layout's, as room for the
# clock tree and the wires. Without it the tone filter's sums of products
# came out as ripples of adder cells that met the clock by the estimate
# alone and missed it after the tree.
set_timing_derate -late 1.10 -cell_delay

synthesize -stages $out/stages
report_results > $out/synth.rpt
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
write_netlist $out/$top.v
