# pnc release 1.4, functional mode: the clocks (ps)

# Core clock at 1.25 GHz; the ring keeps 200 MHz. Setup uncertainty is
# jitter and margin, not a share of the period, so it stays 25 ps.
create_clock -name clk -period 800 [get_ports clk]
create_clock -name ring_clk -period 5000 [get_ports ring_clk]
set_clock_uncertainty -setup 25 [get_clocks clk]
set_clock_uncertainty -setup 150 [get_clocks ring_clk]
set_clock_uncertainty -hold 8 [all_clocks]
