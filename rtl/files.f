rtl/md_sync.sv
rtl/md_reset_sync.sv
rtl/md_clock_gate.sv
rtl/md_sram_hi.sv
rtl/md_sram_lo.sv
rtl/md_store.sv
rtl/md_fill.sv
rtl/md_seq_pick.sv
rtl/md_seq.sv
rtl/md_fetch.sv
rtl/md_lane.sv
rtl/md_reduce.sv
rtl/md_cost.sv
rtl/md_regs.sv
rtl/md_regport.sv
rtl/bothwell_md.sv
rtl/bothwell_array.sv
