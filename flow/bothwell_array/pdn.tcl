# bothwell_array power grid: M9 over the whole array joined to the stripes'
# M8 supply pins, M8 along the gaps and the north and south strips, rails,
# M5 and M8 in the rows of the west, north and south strips

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

define_pdn_grid -name core -voltage_domains CORE

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x [expr {[$core xMin] / double($dbu)}]
set core_y [expr {[$core yMin] / double($dbu)}]
set core_right [expr {[$core xMax] / double($dbu)}]
set core_top [expr {[$core yMax] / double($dbu)}]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Stripes from south to north, and the x spans of their feed pins
set stripes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bothwell_md"} {
    set box [$inst getBBox]
    lappend stripes [list [microns [$box yMin]] [microns [$box yMax]] [microns [$box xMin]] [microns [$box xMax]]]
  }
}
set stripes [lsort -real -index 0 $stripes]
if {[llength $stripes] != 4} {
  utl::error FLW 850 "Expected four stripes, found [llength $stripes]"
}
lassign [lindex $stripes 0] south_low - stripe_left stripe_right
set north_high [lindex $stripes end 1]
set centre [expr {($stripe_left + $stripe_right) / 2.0}]

set feed {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "bothwell_md"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[string match fd* [[$iterm getMTerm] getName]]} {
      set box [$iterm getBBox]
      lappend feed [list [microns [$box xMin]] [microns [$box xMax]]]
    }
  }
  break
}
set columns {}
foreach span [lsort -real -index 0 $feed] {
  lassign $span low high
  if {[llength $columns] > 0 && $low - [lindex $columns end 1] < 2.0} {
    lset columns end 1 [expr {max([lindex $columns end 1], $high)}]
  } else {
    lappend columns [list $low $high]
  }
}

# Rails
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins

# M5 straps reach the rails of the west strip over its full height, and those
# of the north and south strips between the feed columns, which keep M5 to
# themselves. Over the stripes the straps end at the halo, and their short
# pieces in the gaps join the gap straps.
set m5_pitch 5.4
set m5_pair 0.312
set free [list [list $core_x [expr {$stripe_left - 2.0}]]]
set start $stripe_left
foreach column $columns {
  lappend free [list $start [expr {[lindex $column 0] - 1.0}]]
  set start [expr {[lindex $column 1] + 1.0}]
}
lappend free [list $start $stripe_right]
foreach span $free {
  lassign $span low high
  set count [expr {int(floor(($high - $low - 0.3 - $m5_pair) / $m5_pitch)) + 1}]
  if {$count < 1} {
    continue
  }
  add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $m5_pitch \
    -offset [expr {$low + 0.3 - $core_x}] -number_of_straps $count
}

# M8 straps. In the west strip a pair every 10.8 um level with each stripe;
# the stripes and their halos cut them at the strip's edge. One pair runs the
# full width along each gap and along the north and south strips, 0.62 um or
# more from the stripes. The M8 straps are 0.6 um wide because each M5 to M8
# via stack leaves an M6 pad as tall as the M8 strap, and M6 may be at most
# 0.64 um wide across its direction (M6.W.2).
foreach stripe $stripes {
  lassign $stripe low high
  add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 1.4 -pitch 10.8 \
    -offset [expr {$low + 0.5 - $core_y}] -number_of_straps [expr {int(floor(($high - $low - 0.5 - 2.6) / 10.8)) + 1}]
}
set bands [list [list $core_y $south_low]]
for {set k 1} {$k < 4} {incr k} {
  lappend bands [list [lindex $stripes [expr {$k - 1}] 1] [lindex $stripes $k 0]]
}
lappend bands [list $north_high $core_top]
foreach band $bands {
  lassign $band low high
  add_pdn_stripe -grid core -layer M8 -width 0.6 -spacing 0.8 -pitch 10.8 \
    -offset [expr {($low + $high) / 2.0 - 0.7 - $core_y}] -number_of_straps 1
}

# M9. The stripes' current reaches their M8 pins where the pins cross the M9
# straps, and the ir check takes each pin's current at the middle of the
# stripe. So each rail has four straps of 3.6 um side by side next to the
# stripes' vertical centre line, VDD on the west and VSS on the east, 1.1 um
# from it, and a bump of each rail sits over its group. M9 may be at most
# 4 um wide (M9.W.5), and straps of 1 um or more keep 1 um apart (M9.S.8).
# pdngen drops the first strap of a set that comes within 1.6 um of another
# set's straps, so the sets keep 2.2 um between them. Elsewhere each rail has
# a 2.4 um strap every 6.8 um. An offset names a strap's centre line.
set group_width 3.6
set group_pitch 4.6
set group_count 4
set group_span [expr {($group_count - 1) * $group_pitch + $group_width}]
set vdd_group [expr {$centre - 1.1 - $group_span}]
set vss_group [expr {$centre + 1.1}]
add_pdn_stripe -grid core -layer M9 -width $group_width -spacing 1.0 -pitch $group_pitch -nets VDD \
  -offset [expr {$vdd_group + $group_width / 2 - $core_x}] -number_of_straps $group_count
add_pdn_stripe -grid core -layer M9 -width $group_width -spacing 1.0 -pitch $group_pitch -nets VSS \
  -offset [expr {$vss_group + $group_width / 2 - $core_x}] -number_of_straps $group_count

set pair_pitch 6.8
set west_end [expr {$vdd_group - 2.2}]
set west_count [expr {int(floor(($west_end - $core_x - 0.6 + 1.0) / $pair_pitch))}]
add_pdn_stripe -grid core -layer M9 -width 2.4 -spacing 1.0 -pitch $pair_pitch \
  -offset [expr {$west_end - $west_count * $pair_pitch + 1.0 + 1.2 - $core_x}] -number_of_straps $west_count
set east_start [expr {$vss_group + $group_span + 2.2}]
set east_count [expr {int(floor(($core_right - $east_start + 1.0) / $pair_pitch))}]
add_pdn_stripe -grid core -layer M9 -width 2.4 -spacing 1.0 -pitch $pair_pitch \
  -offset [expr {$east_start + 1.2 - $core_x}] -number_of_straps $east_count

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch {0.08 0.08}
# pdngen's default V8 array breaks the deck's spacing
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# Stripes: M9 onto their M8 supply pins. M8 over a stripe is its own. The
# halo keeps the west strip's M5 and M8 off the stripes' west edges; above
# and below, the gap and strip straps keep their own distance.
define_pdn_grid -name stripes -macro -cells bothwell_md -voltage_domains CORE -halo {2.0 0.2 2.0 0.2} \
  -obstructions {M8}
add_pdn_connect -grid stripes -layers {M8 M9} -cut_pitch {0.114 0.114}
