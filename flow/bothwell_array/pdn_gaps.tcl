# M8 straps of both rails along each gap between the stripes, from the west
# strip to the east edge
#
# Over the stripes the M9 straps reach the supply only through the stripes'
# own M8 pins, which end at the stripes' west edges, and pdngen keeps the
# core grid out of the halos that hold the gaps. Without these straps the
# stripes' grid and the west strip's are two islands (sign-off's grid check:
# every stripe pin cut off). A strap is 0.6 um tall, as the west strip's M8,
# and joins each M9 strap of its rail that it crosses with the same via.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set tech [ord::get_db_tech]
set m8 [$tech findLayer M8]
set core [$block getCoreArea]

proc um {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Gaps between vertically neighbouring stripes
set boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bothwell_md"} {
    lappend boxes [list [[$inst getBBox] yMin] [[$inst getBBox] yMax] [[$inst getBBox] xMax]]
  }
}
set boxes [lsort -integer -index 0 $boxes]
if {[llength $boxes] != 4} {
  utl::error FLW 870 "Expected four stripes, found [llength $boxes]"
}
set gaps {}
for {set k 1} {$k < [llength $boxes]} {incr k} {
  lappend gaps [list [lindex $boxes [expr {$k - 1}] 1] [lindex $boxes $k 0]]
}

# The M9 straps and the via that the west strip uses between M8 and M9
proc m9_straps {net} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M9"} {
        lappend found [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
      }
    }
  }
  return $found
}

set via NULL
foreach candidate [$block getVias] {
  if {[string match via8_9_*_600_* [$candidate getName]]} {
    set via $candidate
    break
  }
}
if {$via eq "NULL"} {
  utl::error FLW 871 "No M8 to M9 via of the west strip's 0.6 um straps in the grid"
}
set via_width 0
foreach box [$via getBoxes] {
  if {[[$box getTechLayer] getName] eq "M9"} {
    set via_width [expr {max($via_width, [$box xMax] - [$box xMin])}]
  }
}
# pdngen's generated vias may carry no boxes; their name gives the M9 width
if {$via_width == 0 && [regexp {^via8_9_([0-9]+)_} [$via getName] -> width_nm]} {
  set via_width [expr {round($width_nm * $dbu / 1000.0)}]
}
if {$via_width == 0} {
  utl::error FLW 875 "No M9 width for [$via getName]"
}
utl::info FLW 874 "M8 to M9 via [$via getName], [expr {$via_width / double($dbu)}] um wide on M9"

# M8 shapes of a net that reach into the strip between x_low and x_high
proc m8_boxes {net x_low x_high} {
  set found {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8" && [$box xMax] > $x_low && [$box xMin] < $x_high} {
        lappend found [list [$box yMin] [$box yMax]]
      }
    }
  }
  return $found
}

# The lowest place in the gap whose strap keeps the spacing to every M8
# shape of the other rail, the west strip's straps included
proc free_y {low high height taken spacing step} {
  for {set y [expr {$low + $spacing}]} {$y + $height + $spacing <= $high} {incr y $step} {
    set clear 1
    foreach box $taken {
      lassign $box other_low other_high
      if {$y < $other_high + $spacing && $y + $height > $other_low - $spacing} {
        set clear 0
        break
      }
    }
    if {$clear} {
      return $y
    }
  }
  return ""
}

set height [um 0.6]
set spacing [um 0.3]
set step [um 0.048]
set x_low [$core xMin]
set x_high [$core xMax]
set straps 0
set vias 0
set placed {}
foreach net_name {VDD VSS} other_name {VSS VDD} {
  set net [$block findNet $net_name]
  set swire [odb::dbSWire_create $net ROUTED]
  set rail_straps [m9_straps $net]
  set taken [concat [m8_boxes [$block findNet $other_name] $x_low $x_high] $placed]
  foreach gap $gaps {
    lassign $gap gap_low gap_high
    set y_low [free_y $gap_low $gap_high $height $taken $spacing $step]
    if {$y_low eq ""} {
      utl::error FLW 873 "No room for a $net_name strap in the gap at [expr {$gap_low / double($dbu)}] um"
    }
    set y_high [expr {$y_low + $height}]
    lappend placed [list $y_low $y_high]
    lappend taken [list $y_low $y_high]
    odb::dbSBox_create $swire $m8 $x_low $y_low $x_high $y_high STRIPE
    incr straps
    set centre [expr {($y_low + $y_high) / 2}]
    foreach strap $rail_straps {
      lassign $strap sx_low sx_high sy_low sy_high
      # A strap cut short by a halo is narrower than the via, which would
      # reach the neighbouring strap of the other rail
      if {$sy_low > $y_low || $sy_high < $y_high || $sx_high - $sx_low < $via_width} {
        continue
      }
      odb::dbSBox_create $swire $via [expr {($sx_low + $sx_high) / 2}] $centre STRIPE
      incr vias
    }
  }
}
utl::info FLW 872 "$straps M8 straps along the gaps between the stripes, $vias vias to M9"
