# Speed grade pnc_14: release 1.1's function at 1.25 GHz for the 10 GBd hub,
# in the outline of releases 1.0 to 1.2. The specification's limits of pnc,
# with the core clock and the symbol ports' budgets at the new period, and
# the grade's targets
kind = "block"
kit = "asap7"

# planned 50,000 placed cells; a ceiling of twice that
cells = 100000

[limits]
ir_drop_pct = 3.0

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeregfile_128x64 = 4.0
macro_mw.fakeram_256x64 = 3.0

# functional mode: core clock at 1.25 GHz
[[timing.clock]]
name = ["clk"]
modes = ["func"]
period_ns = 0.8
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

# functional port budgets: the same shares of the 800 ps period as at 889 ps
[[timing.port]]
name = ["sym_in*"]
modes = ["func"]
input_ns = [0.0, 0.360]

[[timing.port]]
name = ["adv_en"]
modes = ["func"]
input_ns = [0.0, 0.441]

[[timing.port]]
name = ["ring_in*"]
modes = ["func"]
input_ns = [0.0, 2.0]

[[timing.port]]
name = ["sym_out*"]
modes = ["func"]
output_ns = [0.0, 0.320]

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

# outline of releases 1.0 to 1.2: die 98.71 x 137.43 um
[[goal]]
figure = "die_area_um2"
max = 13570.0

# margins at SS, and the hold margin that the hub's budgets leave
[[goal]]
figure = "setup_slack_func_SS_ns"
min = 0.010

[[goal]]
figure = "setup_slack_shift_SS_ns"
min = 0.010

[[goal]]
figure = "hold_slack_func_FF_ns"
min = 0.006

[[goal]]
figure = "hold_slack_shift_FF_ns"
min = 0.006

# power at TT on the workload: 1.2's at the clock rate, and 10% for faster
# cells, their leakage and any added flops
[[goal]]
figure = "logic_power_mw"
value = "power_mw - macro_power_mw"
max = 28.3

[[goal]]
figure = "clock_power_mw"
max = 6.0

# spare cells and faster cells included
[[goal]]
figure = "cell_area_um2"
max = 6700.0

# the block's share of the hub's 3% static drop
[[goal]]
figure = "ir_drop_pct"
max = 1.05
