# bothwell_array functional clocks (ps, fF)

# Core clock, 1.125 GHz
create_clock -name clk -period 888.8 [get_ports clk]

# Register port clock, 250 MHz, asynchronous to clk
create_clock -name rclk -period 4000 [get_ports rclk]

set_clock_uncertainty -setup 27 [get_clocks {clk rclk}]
set_clock_uncertainty -hold 10 [get_clocks {clk rclk}]
