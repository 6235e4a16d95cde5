# bothwell_md resets, functional mode (ps)

# rst_n and rrst_n are asynchronous at the pins. They reach the reset
# synchronizers' clear pins (rst_n also the front end's copy of the core reset
# on rclk). The bound keeps assertion within one core period; release is
# retimed by the synchronizers. The input delays only mark the pins as timed;
# the bound replaces them.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock rclk [get_ports rrst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
set_false_path -hold -from [get_ports {rst_n rrst_n}]
