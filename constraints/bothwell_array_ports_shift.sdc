# bothwell_array port loads and budgets, scan shift (ps, fF)

set_load 10 [all_outputs]

# The reference of each clock, and the budgets moved to count from the mean
# arrival at the stripes' registers: bothwell_array_arrival.sdc, read before
# this file.
set core $::bothwell::core
set register $::bothwell::register

# Every port at 40% of the 10 ns shift period
set core_in [get_ports {fdi_* s*_cand_valid s*_cand_row* s*_cand_mode* s*_cand_mvx* s*_cand_mvy* s*_cand_rate* s*_cand_last s*_dec_ready}]
set core_out [get_ports {fdo_* s*_cand_ready s*_dec_valid s*_dec_index* s*_dec_mode* s*_dec_mvx* s*_dec_mvy* s*_dec_cost*}]
set register_in [get_ports {s*_reg_req s*_reg_we s*_reg_addr* s*_reg_wdata*}]
set register_out [get_ports {s*_reg_ack s*_reg_rdata*}]
set core_scan_in {}
set core_scan_out {}
foreach stripe {0 1 2 3} {
  for {set chain 0} {$chain < 31} {incr chain} {
    lappend core_scan_in "s${stripe}_scan_in\[$chain\]"
    lappend core_scan_out "s${stripe}_scan_out\[$chain\]"
  }
}
lappend core_in {*}[get_ports $core_scan_in]
lappend core_out {*}[get_ports $core_scan_out]
lappend register_in {*}[get_ports {s*_scan_in[31]}]
lappend register_out {*}[get_ports {s*_scan_out[31]}]

set_input_delay {*}$core -max [::bothwell::input_at core 4000] $core_in
set_input_delay {*}$core -min [::bothwell::input_at core 0] $core_in
set_output_delay {*}$core -max [::bothwell::output_at core 4000] $core_out
set_output_delay {*}$core -min [::bothwell::output_at core 0] $core_out
set_input_delay {*}$register -max [::bothwell::input_at register 4000] $register_in
set_input_delay {*}$register -min [::bothwell::input_at register 0] $register_in
set_output_delay {*}$register -max [::bothwell::output_at register 4000] $register_out
set_output_delay {*}$register -min [::bothwell::output_at register 0] $register_out
