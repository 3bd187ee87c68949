# Area derivative pnc_13: the specification's limits of pnc, in a smaller
# outline, with the derivative's targets
include = "signoff/pnc.limits.toml"

# outline at 65% starting utilization, height about 1.4 times the width:
# core 1,660 sites by 464 rows, die 91.80 x 127.44 um
[[goal]]
figure = "die_area_um2"
max = 11700.0

# no more logic and clock power than the layout it replaces
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 23.2

[[goal]]
figure = "clock_power_mw"
max = 5.0

# the denser layout may take more repair cells; release 1.0's first routed
# layout of this netlist took 5,935 um2
[[goal]]
figure = "cell_area_um2"
max = 6000.0

# the block's share of the hub's 3% static drop
[[goal]]
figure = "ir_drop_pct"
max = 1.05

# setup margin at SS, and the hold margin that the hub's budgets leave
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.020

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.020

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006
