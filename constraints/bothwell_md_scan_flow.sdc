# scan_en in the implementation flow

# The flow leaves scan_en free, without case analysis, so that the shift paths
# get hold repair along with the functional ones. Sign-off holds it by case
# analysis. scan_en changes only between shift cycles at the 10 ns shift period,
# so its tree to every scan flop and clock gate is bounded by 4 ns and not timed
# against either clock.
set_input_delay 0 -clock clk [get_ports scan_en]
set_max_delay 4000 -ignore_clock_latency -from [get_ports scan_en]
set_false_path -hold -from [get_ports scan_en]
