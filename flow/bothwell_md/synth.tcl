# bothwell_md synthesis with Yosys, run by the flow as SYNTH_SCRIPT
source $::env(SCRIPTS_DIR)/synth_preamble.tcl
read_checkpoint $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# Mapping libraries: LVT alone, so that SLVT enters only through timing repair
set map_libs {}
foreach lib $::env(LIB_FILES) {
  if {[string match *_LVT_* [file tail $lib]]} {
    lappend map_libs -liberty $lib
  }
}
set dont_use {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use -dont_use $cell
}

# Coarse pass, then keep every unit as a module of its own
set synth_args [concat $::env(SYNTH_ARGS) -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
keep_hierarchy
synth -flatten -run coarse:fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine: {*}$synth_args

chformal -remove
delete {t:$print}
opt -purge

# Registers keep the names of the nets they drive
splitnets
renames -wire t:*DFF*

# Clock gates for enabled register banks that the RTL leaves ungated. The test
# enable is tied low here and joined to scan_en after the floorplan.
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# Latches and flops
techmap -map $::env(LATCH_MAP_FILE)
dfflibmap {*}$map_libs {*}$dont_use
opt

# Logic
setundef -zero
set constraints [open $::env(OBJECTS_DIR)/abc.constr w]
puts $constraints "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $constraints "set_load $::env(ABC_LOAD_IN_FF)"
close $constraints
abc -script $abc_script {*}$map_libs {*}$dont_use -constr $::env(OBJECTS_DIR)/abc.constr -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# Reports
tee -o $::env(REPORTS_DIR)/synth_check.txt check
set stat_libs {}
foreach lib $::env(LIB_FILES) {
  lappend stat_libs -liberty $lib
}
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$stat_libs
check -assert -mapped

write_verilog -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
exec cp $::env(SDC_FILE) $::env(RESULTS_DIR)/1_synth.sdc
