# Picture of the routed block for the README, cells coloured by unit
source [file dirname [info script]]/image.tcl

gui::set_display_controls "Layers/M5" visible true
gui::set_display_controls "Layers/M4" visible true
gui::set_display_controls "Shape Types/Pins" visible true

# Units in the highlight colours: fill green, fetch yellow, lanes cyan,
# reduction magenta, cost red, sequencer dark green, registers purple
set colors {u_fill 0 u_fetch 1 g_lane 2 u_reduce 3 u_cost 4 u_seq 5 u_regs 6 u_regport 6 u_store 7}
foreach {unit group} $colors {
  set cells [get_cells -quiet $unit*]
  if {[llength $cells]} {
    select -type Inst -name "$unit*" -highlight $group
  }
}
save_die_image $::env(IMAGE_FILE)
