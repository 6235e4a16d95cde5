# bothwell_md parasitics for the views (openroad)

source [file dirname [info script]]/corner_libs.tcl
read_corner_libs TT
read_db $::env(VIEWS_ODB)

set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}

# ASAP7 has one set of extraction rules, so one SPEF serves every corner. A
# database that is not yet routed gets the flow's placement estimate, which
# lets the views be tried early and is reported as such.
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/asap7/rcx_patterns.rules
  write_spef $::env(VIEWS_SPEF_OUT)
  puts "bothwell_md parasitics: extracted with rcx_patterns.rules"
} else {
  source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
  estimate_parasitics -placement -spef_file $::env(VIEWS_SPEF_OUT)
  puts "bothwell_md parasitics: placement estimate, the database has no wires"
}
