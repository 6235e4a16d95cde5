# Port buffers back beside the stripe pins after global placement, which
# spreads them over the strip; detailed placement legalizes them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set stripes_left [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bothwell_md"} {
    set stripes_left [expr {min($stripes_left, [[$inst getBBox] xMin])}]
  }
}
set strip_right 0
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] <= $stripes_left} {
    set strip_right [expr {max($strip_right, [[$row getBBox] xMax])}]
  }
}
set target_x [expr {$strip_right - round(2.0 * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    set inst [$iterm getInst]
    if {![string match buffer_* [$inst getName]]} {
      continue
    }
    set box [$bterm getBBox]
    set y [expr {([$box yMin] + [$box yMax]) / 2 - [[$inst getMaster] getHeight] / 2}]
    $inst setLocation [expr {$target_x - [[$inst getMaster] getWidth]}] $y
    incr moved
  }
}
utl::info FLW 831 "Moved $moved port buffers beside the stripe pins"

# Feed buffers in the north and south strips, each at its port's x. The
# buffers of neighbouring ports take the strip's rows in turn, nearest the
# stripe first, so they do not overlap before legalization.
set die [$block getDieArea]
set stripe_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bothwell_md"} {
    lappend stripe_boxes [$inst getBBox]
  }
}
set stripe_low [tcl::mathfunc::min {*}[lmap box $stripe_boxes {$box yMin}]]
set stripe_high [tcl::mathfunc::max {*}[lmap box $stripe_boxes {$box yMax}]]
set north_rows {}
set south_rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $stripe_high} {
    lappend north_rows [list [$box yMin] $row]
  } elseif {[$box yMax] <= $stripe_low} {
    lappend south_rows [list [expr {-[$box yMin]}] $row]
  }
}
set north_rows [lsort -integer -index 0 $north_rows]
set south_rows [lsort -integer -index 0 $south_rows]
if {[llength $north_rows] == 0 || [llength $south_rows] == 0} {
  utl::error FLW 832 "No rows in the north or south strip for the feed buffers"
}

set feed_buffers {}
foreach bterm [$block getBTerms] {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[string match feed_* [[$iterm getInst] getName]]} {
      set box [$bterm getBBox]
      lappend feed_buffers [list [expr {([$box xMin] + [$box xMax]) / 2}] [$iterm getInst] [$bterm getIoType]]
    }
  }
}
set turn [dict create INPUT 0 OUTPUT 0]
foreach entry [lsort -integer -index 0 $feed_buffers] {
  lassign $entry x inst direction
  set rows [expr {$direction eq "INPUT" ? $north_rows : $south_rows}]
  set row [lindex $rows [expr {[dict get $turn $direction] % [llength $rows]}] 1]
  dict incr turn $direction
  $inst setOrient [$row getOrient]
  $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] [[$row getBBox] yMin]
}
utl::info FLW 833 "Placed [llength $feed_buffers] feed buffers at their ports"
