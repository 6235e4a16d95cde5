# Clock tree set-up: wire model and the SRAM clock pins

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5,
# which has 19, so the builder is told so to avoid oversizing the trunk.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins come off the net here and join the
# register tree's leaves after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 941 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"

# Clock gates by location

# A gate that serves registers spread over the block grows a deep subtree of
# its own, which ran 50 ps late of the free tree. Each gate is cloned so that
# every copy serves a local group of at most CLOCK_GATE_SINKS registers, found
# by k-means on their positions, and each copy starts at its group's centre.
# The copies share the gate's enables, so they gate exactly as the original.
proc group_by_location {points count} {
  set sorted [lsort -real -index 0 $points]
  set centres {}
  for {set i 0} {$i < $count} {incr i} {
    lappend centres [lindex $sorted [expr {int(($i + 0.5) * [llength $sorted] / $count)}]]
  }
  for {set pass 0} {$pass < 25} {incr pass} {
    set groups {}
    set sums [lrepeat $count {0.0 0.0 0}]
    foreach point $points {
      lassign $point x y
      set best 0
      set best_distance 1e30
      for {set i 0} {$i < $count} {incr i} {
        lassign [lindex $centres $i] centre_x centre_y
        set distance [expr {abs($x - $centre_x) + abs($y - $centre_y)}]
        if {$distance < $best_distance} {
          set best_distance $distance
          set best $i
        }
      }
      lappend groups $best
      lassign [lindex $sums $best] sum_x sum_y members
      lset sums $best [list [expr {$sum_x + $x}] [expr {$sum_y + $y}] [incr members]]
    }
    for {set i 0} {$i < $count} {incr i} {
      lassign [lindex $sums $i] sum_x sum_y members
      if {$members > 0} {
        lset centres $i [list [expr {$sum_x / $members}] [expr {$sum_y / $members}]]
      }
    }
  }
  return [list $groups $centres]
}

set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_SINKS)
set clones 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set sinks {}
  set points {}
  foreach iterm [$gated_net getITerms] {
    if {[$iterm getInst] ne $gate} {
      lappend sinks $iterm
      lappend points [[$iterm getInst] getLocation]
    }
  }
  set count [expr {int(ceil([llength $sinks] / double($limit)))}]
  if {$count == 0} {
    continue
  }
  lassign [group_by_location $points $count] groups centres

  set copies [list $gate]
  set nets [list $gated_net]
  for {set i 1} {$i < $count} {incr i} {
    set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$i"]
    foreach pin {CLK ENA SE} {
      [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
    }
    set net [odb::dbNet_create $block "[$gated_net getName]_copy$i"]
    $net setSigType CLOCK
    [$copy findITerm GCLK] connect $net
    lappend copies $copy
    lappend nets $net
    incr clones
  }
  foreach copy $copies centre $centres {
    lassign $centre x y
    $copy setLocation [expr {round($x)}] [expr {round($y)}]
    $copy setPlacementStatus PLACED
  }
  foreach iterm $sinks group $groups {
    if {$group > 0} {
      $iterm disconnect
      $iterm connect [lindex $nets $group]
    }
  }
}
utl::info FLW 948 "Added $clones clock gate copies, at most $limit registers a gate"
detailed_placement
