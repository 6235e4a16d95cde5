# bothwell_array resets, scan shift

# The tester holds both resets inactive while the chains shift, as each
# instance's own shift constraints assume. Reset itself is timed in the
# functional mode.
set_case_analysis 1 [get_ports {rst_n rrst_n}]
