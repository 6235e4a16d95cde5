# Picture of the placed block for the README
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_ODB) 2_floorplan.sdc

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Shape Types/Pins" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# Units in the highlight colours: fill green, fetch yellow, lanes cyan,
# reduction magenta, cost red, sequencer dark green, registers purple
set colors {u_fill 0 u_fetch 1 g_lane 2 u_reduce 3 u_cost 4 u_seq 5 u_regs 6 u_regport 6 u_store 7}
foreach {unit group} $colors {
  set cells [get_cells -quiet $unit*]
  if {[llength $cells]} {
    select -type Inst -name "$unit*" -highlight $group
  }
}
set die [[ord::get_db_block] getDieArea]
set left [ord::dbu_to_microns [$die xMin]]
set bottom [ord::dbu_to_microns [$die yMin]]
set right [ord::dbu_to_microns [$die xMax]]
set top [ord::dbu_to_microns [$die yMax]]
set margin 2.0
save_image -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
  -resolution [expr {($right - $left + 2 * $margin) / 800.0}] $::env(IMAGE_FILE)
