# Short-reach derivative pnc_16: the specification's limits of pnc with the
# derivative's memories, in an outline at 65% starting utilization, with the
# derivative's targets
kind = "block"
kit = "asap7"

# planned 50,000 placed cells; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

# the specification's estimates: 4 mW for each 1R1W delay memory, 3 mW for
# the history memory
[power]
macro_mw.fakeregfile_64x64 = 4.0
macro_mw.fakeram7_128x64 = 3.0

# functional mode
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.888889
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["func"]
period_ns = 5.0
uncertainty_ns = [0.008, 0.150]

# scan shift mode
[[timing.clock]]
name = ["clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.025]

[[timing.clock]]
name = ["ring_clk"]
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.150]

# functional port budgets
[[timing.port]]
name = ["sym_in*"]
modes = ["func"]
input_ns = [0.0, 0.400]

[[timing.port]]
name = ["adv_en"]
modes = ["func"]
input_ns = [0.0, 0.490]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["sym_out*"]
modes = ["func"]
output_ns = [0.0, 0.355]

[[timing.port]]
name = ["ring_out*"]
modes = ["func"]
output_ns = [0.0, 2.0]
load_ff = 10.0

# scan shift budgets
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 4.0]
output_ns = [0.0, 4.0]

# every other port, drivers and loads
[[timing.port]]
name = ["*"]
input_pct = [0.0, 40.0]
output_pct = [0.0, 40.0]
driver = "BUFx4_ASAP7_75t_L"
load_ff = 5.0

[[goal]]
figure = "bench_symbols_per_cycle"
min = 16.0

# outline at 65% starting utilization of the scan-mapped cells, spare cells
# and macros, height about 1.4 times the width: core 1,604 sites by 449
# rows, die 88.776 x 123.39 um
[[goal]]
figure = "die_area_um2"
max = 11000.0

# no more logic and clock power than release 1.3, the layout of the same
# function and clock at the same utilization
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 23.2

[[goal]]
figure = "clock_power_mw"
max = 5.0

# release 1.3's ceiling and about 100 um2 for the spare cells
[[goal]]
figure = "cell_area_um2"
max = 6100.0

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
