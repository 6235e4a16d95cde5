# Picture of the routed clock tree for the README: the H-tree of our own
# (root, trunk and six levels), the taps and the nets from the taps to the
# stage cells, over the outlines of the SRAMs
source [file dirname [info script]]/image.tcl

# The tree's own nets by name (flow/bothwell_md/cts_pre.tcl): clk_root and
# clock_tree* for the H-tree, clock_tree*_tap*_net for the taps' nets.
# Colours: H-tree green (0), tap nets yellow (1), tree cells cyan (2)
set block [ord::get_db_block]
set htree {}
set tapnets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[string match clock_tree*_tap*_net $name]} {
    lappend tapnets $name
  } elseif {$name eq "clk_root" || [string match clock_tree*_net $name]} {
    lappend htree $name
  }
}
if {[llength $htree] == 0 || [llength $tapnets] == 0} {
  error "no clock tree nets of our own in $::env(IMAGE_ODB)"
}
foreach name $htree {
  select -type Net -name $name -highlight 0
}
foreach name $tapnets {
  select -type Net -name $name -highlight 1
}
select -type Inst -name clock_root -highlight 2
select -type Inst -name clock_tree* -highlight 2
puts "clock picture: [llength $htree] H-tree nets, [llength $tapnets] tap nets"

save_die_image $::env(IMAGE_FILE)
