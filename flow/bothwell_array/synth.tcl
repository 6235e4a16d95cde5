# bothwell_array synthesis: four hardened bothwell_md instances on one feed bus.
# The instances stay black boxes with the ports of their RTL.
yosys -import

set files {}
foreach line [split [read [set list [open rtl/files.f]]] "\n"] {
  set line [string trim [regsub {(//|#).*} $line {}]]
  if {$line ne ""} {
    lappend files $line
  }
}
close $list

# Cells and SRAMs that the block's RTL instantiates, as black boxes
set lib $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
read_liberty -lib $lib/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib $lib/fakeram_256x128.lib $lib/fakeram7_256x32.lib

read_slang -D SYNTHESIS --top bothwell_array --blackboxed-module bothwell_md {*}$files
hierarchy -check -top bothwell_array
synth -top bothwell_array -flatten -noabc
opt_clean -purge
# The instances are hardened at their default parameters
setparam -unset LANES -unset i t:bothwell_md
check -assert
tee -o $::env(ARRAY_BUILD)/synth_stat.txt stat
write_verilog -noattr -noexpr -nohex -nodec $::env(ARRAY_BUILD)/bothwell_array.v
