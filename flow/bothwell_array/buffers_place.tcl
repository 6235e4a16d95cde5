# Port buffers back beside the stripe pins after global placement, which
# spreads them over the strip; detailed placement legalizes them

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

set strip_right 0
foreach row [$block getRows] {
  set strip_right [expr {max($strip_right, [[$row getBBox] xMax])}]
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
