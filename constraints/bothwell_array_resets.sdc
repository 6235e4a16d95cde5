# bothwell_array resets, functional mode (ps)

# rst_n and rrst_n are asynchronous and go straight to every instance's own
# reset synchronizers. The bound keeps assertion there within one core
# period; release is retimed inside each instance. The exceptions name the
# ports alone, so they hold both through the instances' views and in flat
# timing, where the endpoints are the synchronizers' clear pins.
set_input_delay 0 -clock clk [get_ports rst_n]
set_input_delay 0 -clock rclk [get_ports rrst_n]
set_max_delay 888.8 -ignore_clock_latency -from [get_ports {rst_n rrst_n}]
set_false_path -hold -from [get_ports {rst_n rrst_n}]
