# A crossing exception that names a register the design does not have
set_false_path -hold -from [get_cells {u_regport/no_such_register$*}] -to [get_clocks clk]
