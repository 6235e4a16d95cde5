# Extra constraints read against the synthesized design
source $::env(SCRIPTS_DIR)/load.tcl
load_design 1_synth.odb 1_synth.sdc
read_sdc $::env(EXTRA_SDC)
