# Shared steps of the README's pictures (layout_image.tcl, clock_image.tcl):
# the signed database loaded in the GUI with every layer hidden, and the
# picture of the die saved 800 pixels wide

source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(IMAGE_ODB) 2_floorplan.sdc

gui::clear_highlights -1
gui::clear_selections
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

proc save_die_image {file} {
  set die [[ord::get_db_block] getDieArea]
  set left [ord::dbu_to_microns [$die xMin]]
  set bottom [ord::dbu_to_microns [$die yMin]]
  set right [ord::dbu_to_microns [$die xMax]]
  set top [ord::dbu_to_microns [$die yMax]]
  set margin 2.0
  save_image -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
    -resolution [expr {($right - $left + 2 * $margin) / 800.0}] $file
}
