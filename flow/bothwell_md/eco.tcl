# ECO on the routed block: setup repair by threshold-voltage swaps alone,
# with extracted parasitics. A swap keeps the cell's footprint and pins, so
# the routing stands as it is and only the GDS is written again. Reads the
# base run's 6_final.odb and writes the ECO run's 6_1_fill.odb, from which the
# flow's final report and GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires at both corners, extracted in a session of
# their own (eco_extract.tcl): extraction drops the router's patches, so the
# database of this session must never see it.
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_RESULTS)/6_0_eco_in.spef
}
report_worst_slack -max
report_worst_slack -min

# Buffers, resizing and pin swaps would move pins and need new wires. The
# global router only has to be open for the swaps' callbacks; closing it
# would reroute the swapped cells' nets and drop their detailed wires.
global_route -start_incremental
repair_timing -setup -setup_margin 5 -sequence "vt_swap" -match_cell_footprint -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_buffer_removal -skip_size_down -verbose
report_worst_slack -max
report_worst_slack -min

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
