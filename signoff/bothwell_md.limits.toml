# bothwell-md hard macro: the specification's limits (requirements: Clocks, modes,
# interfaces; Floorplan; Targets), with the outline fixed at RTL freeze.
kind = "block"
kit = "asap7"
cells = 100000                 # ceiling: twice the planned 50,000 placed cells

# Setup at SS with max RC, hold at SS and FF; TT for power and IR
[[corner]]
name = "SS"
[[corner]]
name = "TT"
[[corner]]
name = "FF"

[timing]
max_delay_ns = 0.8888          # a crossing or asynchronous input: one core clock period

# Clocks: the first entry that matches a clock and mode binds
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

# Port budgets, counted from the mean clock arrival at the block's registers
[[timing.port]]
name = ["fdi_*", "fdo_*"]      # feed bus, north in and south out
modes = ["func"]
input_ns = [0.0, 0.310]
output_ns = [0.0, 0.310]
load_ff = 4

[[timing.port]]
name = ["cand_*", "dec_*"]     # candidate stream and decisions, west edge
modes = ["func"]
input_ns = [0.0, 0.400]
output_ns = [0.0, 0.400]

[[timing.port]]
name = "reg_*"                 # request/acknowledge register port on rclk, west edge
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
ir_drop_pct = 1.0              # the block's share of 3% per rail, from its M8 pins down

[routing]
top_layer = "M7"               # signal routing on M1 to M7
top_supply_layer = "M8"        # supply pins on M8; the array adds M9

[power]
macro_mw = { fakeram_256x128 = 3.0, fakeram7_256x32 = 0.8 }

# Throughput: at least 32 M candidates/s at 1.125 GHz, from the workload run
[[goal]]
figure = "throughput_mcand_per_s"
value = "1125000 / bench_cand_cycles_x1000"
min = 32.0

# Last candidate sample to decision, worst run
[[goal]]
figure = "bench_max_decision_latency"
max = 15

# Feed bus north to south, worst run, and the same in every run
[[goal]]
figure = "bench_max_feed_latency"
max = 3

[[goal]]
figure = "feed_latency_spread"
value = "bench_max_feed_latency - bench_min_feed_latency"
max = 0

# Outline fixed at RTL freeze: 229.824 x 143.640 um (1.6:1), sized for 52%
# utilization from the first synthesis
[[goal]]
figure = "die_area_um2"
min = 33011.0
max = 33013.0
