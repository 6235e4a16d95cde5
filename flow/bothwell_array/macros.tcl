# Stripes stacked north to south, placed by query

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]

set stripes {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {[[$inst getMaster] getName] ne "bothwell_md" || ![regexp {^u_stripe([0-3])$} [$inst getName] -> index]} {
    utl::error FLW 801 "Unexpected macro [$inst getName] ([[$inst getMaster] getName])"
  }
  lappend stripes [list $index $inst]
}
if {[llength $stripes] != 4} {
  utl::error FLW 802 "Found [llength $stripes] stripes, expected 4"
}

# u_stripe3 sits lowest, u_stripe0 on top. All are R0, so every feed pin
# lies straight below its partner on the stripe to the north.
set x $::env(ARRAY_STRIPE_X)
foreach entry [lsort -integer -index 0 $stripes] {
  lassign $entry index inst
  set y [expr {$::env(ARRAY_STRIPE_Y) + (3 - $index) * $::env(ARRAY_STRIPE_PITCH)}]
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation R0 -exact
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  if {[$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
    utl::error FLW 803 "[$inst getName] does not fit in the die"
  }
  utl::info FLW 804 [format "%s at (%.3f, %.3f)" [$inst getName] $x $y]
}

# Routing keep-outs. Array signals stay off the stripes on M1 to M7, the
# reserved M7 tracks included. The blockage on M4 to M6 stops short of the
# west, north and south edges, so the stripes' own pins stay reachable.
set inset [expr {round(0.5 * $dbu)}]
foreach entry $stripes {
  set box [[lindex $entry 1] getBBox]
  foreach name {M1 M2 M3 M4 M5 M6 M7} {
    set layer [[ord::get_db_tech] findLayer $name]
    if {$name in {M4 M5 M6}} {
      odb::dbObstruction_create $block $layer [expr {[$box xMin] + $inset}] [expr {[$box yMin] + $inset}] \
        [$box xMax] [expr {[$box yMax] - $inset}]
    } else {
      odb::dbObstruction_create $block $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }
  }
}
