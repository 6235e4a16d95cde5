# bothwell_md clock-domain crossings (every mode)

# Register port request, rclk to clk
# req is a level that md_sync takes into the core. One core period bounds the
# skew between it and the payload that it qualifies.
set_max_delay 888.8 -ignore_clock_latency -from [get_cells {u_regport/req$*}] -to [get_pins {u_regs/u_req_sync/stage1$*/D}]
set_false_path -hold -from [get_cells {u_regport/req$*}] -to [get_pins {u_regs/u_req_sync/stage1$*/D}]

# Register port acknowledge, clk to rclk
# ack is a level that md_sync takes back to the front end.
set_max_delay 888.8 -ignore_clock_latency -from [get_cells {u_regs/ack$*}] -to [get_pins {u_regport/u_ack_sync/stage1$*/D}]
set_false_path -hold -from [get_cells {u_regs/ack$*}] -to [get_pins {u_regport/u_ack_sync/stage1$*/D}]

# Register port payload, rclk to clk
# Direction, address and write data stay unchanged from the request until the
# acknowledge returns, and the core uses them only behind the synchronized
# request, two core edges later. The bound keeps them ahead of the request.
set payload [get_cells {u_regport/we$* u_regport/addr* u_regport/wdata*}]
set_max_delay 888.8 -ignore_clock_latency -from $payload -to [get_clocks clk]
set_false_path -hold -from $payload -to [get_clocks clk]

# Register port read data, clk to rclk
# The core holds rdata from the access until the request falls, and the front
# end loads it only behind the synchronized acknowledge.
set read_data [get_cells {u_regs/rdata*}]
set_max_delay 888.8 -ignore_clock_latency -from $read_data -to [get_clocks rclk]
set_false_path -hold -from $read_data -to [get_clocks rclk]
