# bothwell_md scan shift clocks (ps, fF)

# Both clocks at 100 MHz in shift, still from their own ports
create_clock -name clk -period 10000 [get_ports clk]
create_clock -name rclk -period 10000 [get_ports rclk]

set_clock_uncertainty -setup 27 [get_clocks {clk rclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk rclk}]

# Shift mode: every flop takes its scan input
set_case_analysis 1 [get_ports scan_en]
