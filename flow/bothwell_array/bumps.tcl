# Bump feed points for the static IR check, from the M9 straps of a database
#
# Each rail has a 16 um bump every 50 um in x and y. One column of each rail
# sits over that rail's group of wide M9 straps beside the stripes' centre
# line, where the stripes draw their current, and the VSS rows lie 25 um
# from the VDD rows. A bump feeds its rail's M9 straps where they pass under
# it, so its feed points are taken every 2 um along each such strap inside
# the bump.

set pitch 50.0
set size 16.0
set step 2.0

read_db $::env(BUMPS_ODB)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set width [expr {[$die dx] / double($dbu)}]
set height [expr {[$die dy] / double($dbu)}]

set xs {}
set ys {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bothwell_md"} {
    set box [$inst getBBox]
    lappend xs [$box xMin] [$box xMax]
    lappend ys [$box yMin] [$box yMax]
  }
}
if {[llength $xs] == 0} {
  utl::error FLW 860 "No stripe in [file tail $::env(BUMPS_ODB)]"
}
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2.0 / $dbu}]
set centre_y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2.0 / $dbu}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# M9 straps of a rail as {x_low x_high y_low y_high}, without the bridges
proc straps {net_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9" || [$box getDY] < [$box getDX]} {
        continue
      }
      lappend found [list [microns [$box xMin]] [microns [$box xMax]] [microns [$box yMin]] [microns [$box yMax]]]
    }
  }
  return $found
}

# The widest straps of a rail as one span: its group by the centre line
proc group_centre {net_name} {
  set rail_straps [straps $net_name]
  set widest 0
  foreach strap $rail_straps {
    set widest [expr {max($widest, [lindex $strap 1] - [lindex $strap 0])}]
  }
  set low ""
  set high ""
  foreach strap $rail_straps {
    lassign $strap x_low x_high
    if {$x_high - $x_low > $widest - 0.001} {
      set low [expr {$low eq "" ? $x_low : min($low, $x_low)}]
      set high [expr {$high eq "" ? $x_high : max($high, $x_high)}]
    }
  }
  return [expr {($low + $high) / 2}]
}

set lines [list "# Written by flow/bothwell_array/bumps.tcl from [file tail $::env(BUMPS_ODB)]; do not edit." \
  "# Feed points of the array's bumps: 16 um every 50 um for each rail, on the M9 straps under each bump." \
  "" "\[power\]"]
foreach net {VDD VSS} offset {-12.5 12.5} {
  set rail_straps [straps $net]
  if {[llength $rail_straps] == 0} {
    utl::error FLW 861 "$net has no M9 straps"
  }
  set points {}
  set bumps 0
  set column [group_centre $net]
  utl::info FLW 864 [format "%s bump column at x = %.3f" $net $column]
  set first_x [expr {$column - floor($column / $pitch) * $pitch}]
  set first_y [expr {$centre_y + $offset - floor(($centre_y + $offset) / $pitch) * $pitch}]
  for {set x $first_x} {$x < $width} {set x [expr {$x + $pitch}]} {
    for {set y $first_y} {$y < $height} {set y [expr {$y + $pitch}]} {
      set bump_points 0
      foreach strap $rail_straps {
        lassign $strap x_low x_high y_low y_high
        set centre [expr {($x_low + $x_high) / 2}]
        if {$centre < $x - $size / 2 || $centre > $x + $size / 2} {
          continue
        }
        for {set point_y [expr {$y - $size / 2}]} {$point_y <= $y + $size / 2} {set point_y [expr {$point_y + $step}]} {
          if {$point_y < $y_low || $point_y > $y_high} {
            continue
          }
          lappend points [format {["M9", %.3f, %.3f]} $centre $point_y]
          incr bump_points
        }
      }
      if {$bump_points == 0} {
        utl::error FLW 862 [format "%s bump at (%.1f, %.1f) has no strap under it" $net $x $y]
      }
      incr bumps
    }
  }
  utl::info FLW 863 "$net: $bumps bumps, [llength $points] feed points"
  lappend lines "sources.$net = \[" "  [join $points ",\n  "]," "\]"
}

set out [open $::env(BUMPS_TOML) w]
puts $out [join $lines "\n"]
close $out
