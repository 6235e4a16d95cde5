# bothwell_md derates for writing the timing views (every mode)

# This file stands in for the drivers and derates when the Liberty views are
# written. It has no set_driving_cell, because write_timing_model would count
# the clock port's driver (about 25 ps) into every arc. The array times its own
# port buffers against the views.

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The SRAMs have a typical view only, so they get 10% in place of 5%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
