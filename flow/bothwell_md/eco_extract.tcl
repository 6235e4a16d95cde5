# Parasitics of the routed block for the ECO; the database is not written
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_RESULTS)/6_0_eco_in.spef
