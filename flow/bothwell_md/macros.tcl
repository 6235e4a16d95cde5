# SRAM row along the north edge, placed by query

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set core_left [expr {[$core xMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

# Find the ten SRAMs by their bank and half
set sram [dict create]
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  if {![regexp {u_store/u_(cur|pse|pso|pre|pro)_(hi|lo)/u_macro$} [$inst getName] -> bank half]} {
    utl::error FLW 901 "Unexpected macro [$inst getName]"
  }
  dict set sram ${bank}_$half $inst
}
if {[dict size $sram] != 10} {
  utl::error FLW 902 "Found [dict size $sram] SRAMs, expected 10"
}

# Columns from west to east. Each entry is a list of {sram orientation}, north
# first. MY turns the pin edge east. Pin edges face the four channels in pairs,
# and macros that face no channel abut back to back.
set columns {
  {{pse_hi MY}}
  channel
  {{pso_hi R0}}
  {{pse_lo MY} {pso_lo MY}}
  channel
  {{cur_hi R0}}
  {{cur_lo MY} {pre_lo MY}}
  channel
  {{pre_hi R0}}
  {{pro_hi MY}}
  channel
  {{pro_lo R0}}
}

# Channel width from what the macros leave of the core width
set macro_width 0.0
set channels 0
foreach column $columns {
  if {$column eq "channel"} {
    incr channels
    continue
  }
  set master [[dict get $sram [lindex $column 0 0]] getMaster]
  set macro_width [expr {$macro_width + [$master getWidth] / double($dbu)}]
}
set channel_width [expr {($core_right - $core_left - $macro_width) / $channels}]
utl::info FLW 903 [format "SRAM channels %.2f um wide" $channel_width]

# Stacked SRAMs stand 0.96 um apart (20 M4 tracks). Abutted, the router could
# not reach the lowest read pin of the upper one without breaking M4 spacing
# to the lower one.
set stack_gap 0.96

set x $core_left
foreach column $columns {
  if {$column eq "channel"} {
    set x [expr {$x + $channel_width}]
    continue
  }
  set y [expr {$core_top + $stack_gap}]
  foreach entry $column {
    lassign $entry name orientation
    set inst [dict get $sram $name]
    set width [expr {[[$inst getMaster] getWidth] / double($dbu)}]
    set height [expr {[[$inst getMaster] getHeight] / double($dbu)}]
    set y [expr {$y - $stack_gap - $height}]
    if {abs($y / 0.048 - round($y / 0.048)) > 1e-6} {
      utl::error FLW 904 "[$inst getName] at y = $y um would put its pins off the M4 tracks"
    }
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
  }
  set x [expr {$x + $width}]
}

# Keep-outs: the placer sees each SRAM grown by the row halo as taken
set halo_x $::env(MACRO_ROWS_HALO_X)
set halo_y $::env(MACRO_ROWS_HALO_Y)
foreach inst [dict values $sram] {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {[$box xMin] - round($halo_x * $dbu)}] [expr {[$box yMin] - round($halo_y * $dbu)}] \
    [expr {[$box xMax] + round($halo_x * $dbu)}] [expr {min([$box yMax] + round($halo_y * $dbu), [$core yMax])}]
}
