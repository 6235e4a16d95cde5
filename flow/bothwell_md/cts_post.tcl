# After the tree: SRAM clock pins onto the register tree, port budgets against
# the built tree, then setup and hold repair

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]

# Leaf nets of the free tree: driven by a tree buffer and loading flops
set leaves {}
foreach net [$block getNets] {
  if {![string match clknet_* [$net getName]]} {
    continue
  }
  set flops 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getInst] isBlock]} {
      continue
    }
    if {[[$iterm getMTerm] getName] eq "CLK" && [[[$iterm getInst] getMaster] isSequential]} {
      incr flops
    }
  }
  if {$flops == 0} {
    continue
  }
  set driver [driver_of $net]
  if {$driver eq "NULL"} {
    continue
  }
  if {[ungated_leaf [[[$driver getInst] findITerm A] getNet] clk]} {
    lappend leaves [list $net [$driver getInst]]
  }
}
if {[llength $leaves] == 0} {
  utl::error FLW 942 "No leaf of the free clk tree found"
}

# Each SRAM gets a clock buffer of its own beside the nearest leaf buffer,
# fed from the same net, so that it sits level with the flops around it. The
# SRAM clock pin is 25 fF, as much as 40 flops, and would slow a shared leaf.
set master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set dbu [$block getDbUnitsPerMicron]
foreach entry $::sram_clock_pins {
  lassign $entry pin net_name
  lassign [$pin getAvgXY] found pin_x pin_y
  set nearest {}
  set best_distance 1e30
  foreach leaf $leaves {
    lassign $leaf net buffer
    lassign [$buffer getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set nearest $buffer
    }
  }
  set sram [$pin getInst]
  regsub {_u_macro$} [string map {/ _} [$sram getName]] {} name
  set buffer [odb::dbInst_create $block $master "clock_buffer_$name"]
  set net [odb::dbNet_create $block "clock_$name"]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  lassign [$nearest getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  utl::info FLW 943 [format "%s clock buffer beside %s, %.1f um from the pin" [$sram getName] [$nearest getName] \
    [expr {$best_distance / double($dbu)}]]
}
global_connect

# Leaf clusters

# A cluster is the set of register and SRAM clock pins on one net of the
# tree, with the input pin of the buffer or clock gate that drives it
set_propagated_clock [all_clocks]
proc clock_sink {iterm} {
  set master [[$iterm getInst] getMaster]
  set name [[$iterm getMTerm] getName]
  if {[$master isBlock]} {
    return [expr {$name eq "clk"}]
  }
  return [expr {$name eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]}]
}
set clusters {}
foreach net [$block getNets] {
  set driver NULL
  set pins {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[clock_sink $iterm]} {
      lappend pins [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    }
  }
  if {$driver eq "NULL" || $pins eq ""} {
    continue
  }
  if {"clk" ni [get_property [get_property [lindex $pins 0] clocks] name]} {
    continue
  }
  set driver_master [[[$driver getInst] getMaster] getName]
  if {[string match ICG* $driver_master]} {
    lappend clusters [list [[$driver getInst] findITerm CLK] $pins]
  } elseif {[string match BUF* $driver_master]} {
    lappend clusters [list [[$driver getInst] findITerm A] $pins]
  }
}

proc cluster_arrivals {clusters} {
  estimate_parasitics -placement
  set means {}
  set arrivals {}
  foreach cluster $clusters {
    set pins [lindex $cluster 1]
    lappend means [register_arrival $pins]
    foreach pin $pins {
      lappend arrivals [get_property $pin arrival_max_rise]
    }
  }
  set arrivals [lsort -real $arrivals]
  return [list $means [lindex $arrivals [expr {[llength $arrivals] / 2}]] [lindex $arrivals 0] [lindex $arrivals end]]
}

# Early clusters up to the median

# Only early clusters are delayed, so the latest arrival, which sets the
# insertion delay, does not move
set trim_buffer [[ord::get_db] findMaster $::env(CLOCK_TRIM_BUFFER)]
for {set round 1} {$round <= 5} {incr round} {
  lassign [cluster_arrivals $clusters] means median earliest latest
  set delayed 0
  foreach cluster $clusters mean $means {
    set input [lindex $cluster 0]
    if {$mean eq "" || $mean >= $median - $::env(CLOCK_TRIM_TOLERANCE)} {
      continue
    }
    delay_ahead $block $trim_buffer $input "[[$input getInst] getName]_trim$round"
    incr delayed
  }
  utl::info FLW 946 [format "Clock trim round %d: %.1f to %.1f ps, median %.1f ps, %d clusters delayed" \
    $round $earliest $latest $median $delayed]
  if {$delayed == 0} {
    break
  }
}
global_connect
estimate_parasitics -placement

# Port budgets follow the mean arrival at the registers once the tree exists.
# They are read after the balancing, which moves the mean and the register
# that at_mean_arrival picks as the reference.
set ::clock_tree_built 1
read_sdc $::env(BOTHWELL_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
