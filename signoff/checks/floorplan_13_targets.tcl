# Floorplan targets of release 1.3: its own settings and the plan's figures

source r13/settings.tcl

# Starting utilization and core aspect of the fixed outline
set target_utilization 0.6505
set utilization_tolerance 0.005
set target_aspect 1.398
set aspect_tolerance 0.01

# The clock, advance enable and core reset pins stand this close (um) to
# the middle of the north edge
set middle_pin_reach 2.0

set chain_tolerance 0.02
