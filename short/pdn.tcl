# Power grid of release 1.6, from the cell rails to the block's pins on M9

source short/settings.tcl
load_stage 1_floorplan

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Release 1.3's grid: M5 at half the kit's pitch, so that no point of the
# thin M1 and M2 rails lies more than about 1.4 um from a via, above all in
# the strip west of the delay column, where the memory clock buffers drew
# 1.3's peak drop. M8 carries no signals and runs at a quarter of the M9
# pitch, which halves the current in each M8 strap on its way to the east
# edge. The M9 pins keep their 21.6 um pitch, which the hub's grid
# continues.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 2.7 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 1.1 -pitch 5.4 -offset 1.35
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 9.2 -pitch 21.6 -offset 4.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The router's own via arrays break the V6 and V8 spacing of the rule deck,
# so their cuts are spread out
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Memory grids
# Their supply pins are M4 bars across the whole width, and the four delay
# memories draw over half of the block's current. M5 straps in pairs every
# 1.08 um, one pair over the middle, take the bars up to M6, and M7 straps
# over the memory carry it on to M8 directly, so the current does not run
# sideways on M6 to the core's M7. The halo keeps the core's M7 out of the
# column. At 1.25 GHz the drop peaked on VSS at the delay memories, whose
# VSS straps on M9 stand 10 um to either side (7.7 mV in run r26), and more
# M6 over them took it to 6.0 mV on that layout.
define_pdn_grid -name memories -macro -cells $memory_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid memories -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.844
add_pdn_stripe -grid memories -layer M7 -width 0.544 -spacing 0.806 -pitch 2.7 -offset 1.0
add_pdn_connect -grid memories -layers {M4 M5}
add_pdn_connect -grid memories -layers {M5 M6}
add_pdn_connect -grid memories -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid memories -layers {M7 M8}

pdngen

# M6 pairs every 1.35 um over the memories, four times the core's. They
# are a grid of their own, built once the others stand: in the memories'
# grid they would cut the core's M6 straps at the memory column, and the
# straps' sideways path towards VSS's M9 straps would be lost.
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name memory_m6 -macro -cells $memory_masters -voltage_domains CORE \
  -halo [list $macro_halo_x $macro_halo_y $macro_halo_x $macro_halo_y]
add_pdn_stripe -grid memory_m6 -layer M6 -width 0.288 -spacing 0.096 -pitch 1.35 -offset 0.513
add_pdn_connect -grid memory_m6 -layers {M5 M6}
add_pdn_connect -grid memory_m6 -layers {M6 M7} -cut_pitch {0.078 0.078}
pdngen

check_power_grid -net VDD
check_power_grid -net VSS

save_stage 2_pdn
