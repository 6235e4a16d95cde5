# bothwell_md port loads and budgets, functional mode (ps, fF)

set_load 4 [get_ports {fdo_*}]
set_load 10 [get_ports {cand_ready dec_valid dec_index* dec_mode* dec_mvx* dec_mvy* dec_cost* reg_ack reg_rdata* scan_out*}]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival rclk]

# Feed bus, north in and south out
# A join between stacked instances is one instance's output path, a short wire
# and the next one's input path, so each side keeps within 310 ps by taking
# 888.8 - 27 - 310 = 552 ps as outside delay. The minimum delays of -25 ps in
# and -50 ps out leave 75 ps of hold margin at the join for clock offset and
# OCV. The input side takes the smaller share because its capture registers
# sit at the top of the SRAM channels, and hold buffers for -50 ps there would
# not fit in the 310 ps setup budget at SS. The inputs take a further 5 ps
# for the spread of the instances' clock pins in the array.
set feed_in [get_ports {fdi_*}]
set feed_out [get_ports {fdo_*}]
set_input_delay {*}$core -max 552 $feed_in
set_input_delay {*}$core -min -30 $feed_in
set_output_delay {*}$core -max 552 $feed_out
set_output_delay {*}$core -min -50 $feed_out

# Candidate stream and decisions, west edge
# The array drives these pins through its own port buffer and a short wire, and
# its instances' clock pins lie within 5 ps of each other. Over the array's
# 400 ps we keep 40 ps for the buffer and wire (BUFx4 at SS with 5% derate),
# 20 ps of clock offset and 40 ps for the array's repair buffers, so 500 ps
# outside. The minimum input delay of -5 ps is that pin spread.
set west_in [get_ports {cand_valid cand_row* cand_mode* cand_mvx* cand_mvy* cand_rate* cand_last dec_ready}]
set west_out [get_ports {cand_ready dec_valid dec_index* dec_mode* dec_mvx* dec_mvy* dec_cost*}]
set_input_delay {*}$core -max 500 $west_in
set_input_delay {*}$core -min -5 $west_in
set_output_delay {*}$core -max 500 $west_out
set_output_delay {*}$core -min 0 $west_out

# Register port on rclk, west edge
# The same 100 ps allowance over the array's 2.0 ns gives 2100 ps outside.
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set_input_delay {*}$register -max 2100 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 2100 $register_out
set_output_delay {*}$register -min 0 $register_out

# Scan ports, 40% of the period of the chain's clock
# Chains 0 to 30 shift on clk and chain 31 on rclk. The clk chains' inputs
# allow the 5 ps pin spread, as the west inputs do.
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
set_input_delay {*}$core -max 356 [get_ports $core_scan_in]
set_input_delay {*}$core -min -5 [get_ports $core_scan_in]
set_output_delay {*}$core -max 356 [get_ports $core_scan_out]
set_output_delay {*}$core -min 0 [get_ports $core_scan_out]
set_input_delay {*}$register -max 1600 [get_ports {scan_in[31]}]
set_input_delay {*}$register -min 0 [get_ports {scan_in[31]}]
set_output_delay {*}$register -max 1600 [get_ports {scan_out[31]}]
set_output_delay {*}$register -min 0 [get_ports {scan_out[31]}]
