# bothwell_array port loads and budgets, functional mode (ps, fF)

set_load 4 [get_ports {fdo_*}]
set_load 10 [get_ports {s*_cand_ready s*_dec_valid s*_dec_index* s*_dec_mode* s*_dec_mvx* s*_dec_mvy* s*_dec_cost* s*_reg_ack s*_reg_rdata* s*_scan_out*}]

# The reference of each clock, and the budgets moved to count from the mean
# arrival at the stripes' registers: bothwell_array_arrival.sdc, read before
# this file.
set core $::bothwell::core
set register $::bothwell::register

# Feed bus into the north instance and out of the south one
set_input_delay {*}$core -max [::bothwell::input_at core 310] [get_ports {fdi_*}]
set_input_delay {*}$core -min [::bothwell::input_at core 0] [get_ports {fdi_*}]
set_output_delay {*}$core -max [::bothwell::output_at core 310] [get_ports {fdo_*}]
set_output_delay {*}$core -min [::bothwell::output_at core 0] [get_ports {fdo_*}]

# Each stripe's candidate stream and decisions
set west_in [get_ports {s*_cand_valid s*_cand_row* s*_cand_mode* s*_cand_mvx* s*_cand_mvy* s*_cand_rate* s*_cand_last s*_dec_ready}]
set west_out [get_ports {s*_cand_ready s*_dec_valid s*_dec_index* s*_dec_mode* s*_dec_mvx* s*_dec_mvy* s*_dec_cost*}]
set_input_delay {*}$core -max [::bothwell::input_at core 400] $west_in
set_input_delay {*}$core -min [::bothwell::input_at core 0] $west_in
set_output_delay {*}$core -max [::bothwell::output_at core 400] $west_out
set_output_delay {*}$core -min [::bothwell::output_at core 0] $west_out

# Each stripe's register port on rclk
set register_in [get_ports {s*_reg_req s*_reg_we s*_reg_addr* s*_reg_wdata*}]
set register_out [get_ports {s*_reg_ack s*_reg_rdata*}]
set_input_delay {*}$register -max [::bothwell::input_at register 2000] $register_in
set_input_delay {*}$register -min [::bothwell::input_at register 0] $register_in
set_output_delay {*}$register -max [::bothwell::output_at register 2000] $register_out
set_output_delay {*}$register -min [::bothwell::output_at register 0] $register_out

# Scan ports, 40% of the period of the chain's clock
# In each stripe, chains 0 to 30 shift on clk and chain 31 on rclk.
set core_scan_in {}
set core_scan_out {}
foreach stripe {0 1 2 3} {
  for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in "s${stripe}_scan_in\[$chain\]"
    lappend core_scan_out "s${stripe}_scan_out\[$chain\]"
  }
}
set_input_delay {*}$core -max [::bothwell::input_at core 356] [get_ports $core_scan_in]
set_input_delay {*}$core -min [::bothwell::input_at core 0] [get_ports $core_scan_in]
set_output_delay {*}$core -max [::bothwell::output_at core 356] [get_ports $core_scan_out]
set_output_delay {*}$core -min [::bothwell::output_at core 0] [get_ports $core_scan_out]
set_input_delay {*}$register -max [::bothwell::input_at register 1600] [get_ports {s*_scan_in[31]}]
set_input_delay {*}$register -min [::bothwell::input_at register 0] [get_ports {s*_scan_in[31]}]
set_output_delay {*}$register -max [::bothwell::output_at register 1600] [get_ports {s*_scan_out[31]}]
set_output_delay {*}$register -min [::bothwell::output_at register 0] [get_ports {s*_scan_out[31]}]
