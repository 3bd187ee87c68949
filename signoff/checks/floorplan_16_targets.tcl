# Floorplan targets of release 1.6: its own settings and fixed figures

source short/settings.tcl

# Fixed outline
# The counts and the die are restated here, so that a change of the
# settings shows as a fault. The die area limit is the locked goal's.
set outline_sites 1604
set outline_rows 449
set outline_die {88.776 123.39}

set handle [open signoff/pnc_16.limits.toml]
set limits_text [read $handle]
close $handle
if {![regexp {figure\s*=\s*"die_area_um2"[^\[]*\mmax\s*=\s*([0-9.]+)} $limits_text -> die_area_limit]} {
  error "the limits give no maximum die_area_um2"
}

# Starting utilization
# The core is not sized from it, so it is held only to a band. At 70% the
# netlist alone would take the locked cell area of 6,100 um2 less the
# 45 um2 of spare cells. Below 60% it would be 9% smaller than release
# 1.1's 5,478.6 um2, more than the narrower pointers and counters can save.
set utilization_band {0.60 0.70}

# Core aspect of the fixed counts
set target_aspect 1.400
set aspect_tolerance 0.01

# The clock, advance enable and core reset pins stand this close (um) to
# the middle of the north edge
set middle_pin_reach 2.0

set chain_tolerance 0.02
