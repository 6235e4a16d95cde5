# Four bothwell-md instances stacked north to south: the specification's limits
# (requirements: Clocks, modes, interfaces; Floorplan; Targets).
kind = "block"
kit = "asap7"
cells = 5000                   # ceiling: twice the array's own port buffers, about 2,500

[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"

[timing]
max_delay_ns = 0.8888          # a crossing or asynchronous input: one core clock period

[[timing.clock]]
name = "clk"                   # core clock, 1.125 GHz
modes = ["func"]
period_ns = 0.8888
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "rclk"                  # register port clock, 250 MHz, asynchronous to clk
modes = ["func"]
period_ns = 4.0
uncertainty_ns = [0.010, 0.027]

[[timing.clock]]
name = "*"                     # scan shift, every clock at 100 MHz
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.010, 0.027]

# Port budgets, counted from the mean clock arrival at the registers
[[timing.port]]
name = ["fdi_*", "fdo_*"]      # feed bus into the north instance and out of the south one
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
load_ff = 4

[[timing.port]]
name = ["s*_cand_*", "s*_dec_*"]   # each stripe's candidate stream and decisions, west edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "s*_reg_*"              # each stripe's register port on rclk, west edge
modes = ["func"]
input_ns = [0.0, 2.0]
output_ns = [0.0, 2.0]

[[timing.port]]
name = "*"                     # every other port, and every port in scan shift
input_pct = [0, 40]
output_pct = [0, 40]
driver = "BUFx2_ASAP7_75t_R"
load_ff = 10

[limits]
ir_drop_pct = 2.0              # the array's share of 3% per rail, bumps to the blocks' pins

[routing]
top_layer = "M7"               # signal routing on M1 to M7
top_supply_layer = "M9"        # power comes down from M8 and M9

# Feed bus north to south: at most 3 cycles, the same in every instance and run
[[goal]]
figure = "bench_max_feed_latency"
max = 3

[[goal]]
figure = "feed_latency_spread"
value = "bench_max_feed_latency - bench_min_feed_latency"
max = 0

# Last candidate sample to decision, worst run
[[goal]]
figure = "bench_max_decision_latency"
max = 15
