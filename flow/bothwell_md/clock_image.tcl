# Picture of the routed clock tree for the README: the H-tree of our own
# (root, trunk and six levels), the taps and the nets from the taps to the
# stage cells, over the block's cells in grey
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_ODB) 2_floorplan.sdc

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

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

set die [$block getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set bottom [ord::dbu_to_microns [$die yMin]]
set right [ord::dbu_to_microns [$die xMax]]
set top [ord::dbu_to_microns [$die yMax]]
set margin 2.0
save_image -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
  -resolution [expr {($right - $left + 2 * $margin) / 800.0}] $::env(IMAGE_FILE)
