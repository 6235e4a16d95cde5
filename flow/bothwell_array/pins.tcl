# bothwell_array ports, each in line with the stripe pin that it serves

set block [ord::get_db_block]
set die [$block getDieArea]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Nearest track of a horizontal layer
proc track_y {layer y} {
  set grid [[ord::get_db_block] findTrackGrid $layer]
  lassign [$grid getGridPatternY 0] origin count step
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set k [expr {round(($y * $dbu - $origin) / double($step))}]
  return [microns [expr {$origin + $k * $step}]]
}

proc stripe_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bothwell_md"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc pin_shape {iterm} {
  set inst [$iterm getInst]
  foreach mpin [[$iterm getMTerm] getMPins] {
    foreach shape [$mpin getGeometry] {
      return [list [$shape getTechLayer] [$iterm getBBox]]
    }
  }
  utl::error FLW 811 "[$inst getName]/[[$iterm getMTerm] getName] has no shape"
}

set placed 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [stripe_pins $net]
  if {[llength $pins] == 0} {
    utl::error FLW 812 "Port [$bterm getName] reaches no stripe"
  }
  lassign [pin_shape [lindex $pins 0]] layer box
  set name [$layer getName]
  set width [microns [expr {[$box xMax] - [$box xMin]}]]
  set height [microns [expr {[$box yMax] - [$box yMin]}]]
  set x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]

  if {[llength $pins] == 1 && $name eq "M5"} {
    # Feed: in above the north stripe, out below the south one
    set inst_box [[[lindex $pins 0] getInst] getBBox]
    set edge [expr {[$box yMax] == [$inst_box yMax] ? [$die yMax] : [$die yMin]}]
    place_pin -pin_name [$bterm getName] -layer M5 -location [list $x [microns $edge]] \
      -pin_size [list $width $height] -force_to_die_boundary
  } elseif {[llength $pins] == 1} {
    # A stripe's own west port, level with its pin
    place_pin -pin_name [$bterm getName] -layer $name -location [list [microns [$die xMin]] $y] \
      -pin_size [list $width $height] -force_to_die_boundary
  } else {
    # Shared by all four stripes: midway, where the trunk or the fanout starts
    set sum 0.0
    foreach pin $pins {
      set pin_box [$pin getBBox]
      set sum [expr {$sum + ([$pin_box yMin] + [$pin_box yMax]) / 2.0}]
    }
    set y [track_y $layer [microns [expr {$sum / [llength $pins]}]]]
    place_pin -pin_name [$bterm getName] -layer $name -location [list [microns [$die xMin]] $y] \
      -pin_size [list $width $height] -force_to_die_boundary
  }
  incr placed
}
utl::info FLW 813 "Placed $placed ports"

foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 814 "Port [$bterm getName] has no place"
  }
}
