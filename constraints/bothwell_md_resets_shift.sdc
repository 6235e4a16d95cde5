# bothwell_md resets, scan shift

# The tester holds both resets inactive while the chains shift, since a reset
# would clear the flops through md_reset_sync's bypass. Reset itself is timed
# in the functional mode.
set_case_analysis 1 [get_ports {rst_n rrst_n}]
