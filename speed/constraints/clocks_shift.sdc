# pnc release 1.4, scan shift mode: the clocks (ps)

# Both clocks shifted at 100 MHz, as in every release
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name ring_clk -period 10000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
