# bothwell_md port loads and budgets, scan shift (ps, fF)

set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set register [at_mean_arrival rclk]

# Every port at 40% of the 10 ns shift period
set core_in [get_ports {fdi_* cand_valid cand_row* cand_mode* cand_mvx* cand_mvy* cand_rate* cand_last dec_ready}]
set core_out [get_ports {fdo_* cand_ready dec_valid dec_index* dec_mode* dec_mvx* dec_mvy* dec_cost*}]
set register_in [get_ports {reg_req reg_we reg_addr* reg_wdata*}]
set register_out [get_ports {reg_ack reg_rdata*}]
set core_scan_in {}
set core_scan_out {}
for {set chain 0} {$chain < 31} {incr chain} {
  lappend core_scan_in "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}
lappend core_in {*}[get_ports $core_scan_in]
lappend core_out {*}[get_ports $core_scan_out]
lappend register_in {*}[get_ports {scan_in[31]}]
lappend register_out {*}[get_ports {scan_out[31]}]

# The feed and west inputs allow 5 ps for the spread of the instances' clock
# pins in the array, as in the functional mode
set_input_delay {*}$core -max 4000 $core_in
set_input_delay {*}$core -min -5 $core_in
set_output_delay {*}$core -max 4000 $core_out
set_output_delay {*}$core -min 0 $core_out
set_input_delay {*}$register -max 4000 $register_in
set_input_delay {*}$register -min 0 $register_in
set_output_delay {*}$register -max 4000 $register_out
set_output_delay {*}$register -min 0 $register_out
