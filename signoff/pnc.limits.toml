# Pilot-tone phase-noise canceller: the specification's limits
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

# outline fixed at RTL freeze from the 56% starting utilization:
# die 98.71 x 137.43 um
[[goal]]
figure = "die_area_um2"
max = 13570.0
