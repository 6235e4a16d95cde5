# bothwell_array drivers and derates (every mode)

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# Port drivers, clocks included
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
