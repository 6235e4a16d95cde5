# A synthesized netlist of bothwell_md flattened to Yosys JSON, for the ECO plan (yosys -c)
yosys -import
foreach lib [split $::env(FLATTEN_LIBS)] {
  read_liberty -lib $lib
}
read_verilog $::env(FLATTEN_NETLIST)
hierarchy -top bothwell_md
setattr -mod -unset keep_hierarchy *
flatten -separator /
opt_clean
write_json $::env(FLATTEN_JSON)
