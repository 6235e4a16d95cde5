# After the tree: SRAM clock pins onto the register tree, port budgets against
# the built tree, then setup and hold repair

set block [ord::get_db_block]
source [file join [file dirname [info script]] clock_procs.tcl]

# The builder's delay buffers at the root of the free tree balance it against
# its estimate of the gated branches, which came out 30 ps early. They go, and
# the gated branches are delayed at their clock gates below instead.
set delay_buffers {}
foreach inst [$block getInsts] {
  if {[string match delaybuf_* [$inst getName]]} {
    lappend delay_buffers [$inst getName]
  }
}
if {[llength $delay_buffers] > 0} {
  remove_buffers {*}$delay_buffers
}
utl::info FLW 944 "Removed [llength $delay_buffers] tree delay buffers"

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
set master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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

# The balancing below measures the tree with its clocks propagated
set_propagated_clock [all_clocks]

# Gated branches level with the free tree: a buffer a round ahead of the
# free tree's root while most gated branches are later, then ahead of each
# clock gate whose registers are early
set gate_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set gates {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [ungated_leaf [[$gate findITerm CLK] getNet] clk]} {
    lappend gates $gate
  }
}
set free_root [$block findInst clkbuf_regs_0_clk]
if {$free_root eq "NULL"} {
  utl::error FLW 947 "No root buffer of the free clk tree"
}
for {set round 1} {$round <= 6} {incr round} {
  estimate_parasitics -placement
  set free {}
  foreach leaf $leaves {
    foreach iterm [[lindex $leaf 0] getITerms] {
      if {[[$iterm getMTerm] getName] eq "CLK" && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
        lappend free [get_pins [[$iterm getInst] getName]/CLK]
      }
    }
  }
  set target [register_arrival $free]

  # The free tree first, while most gated branches come later than it
  set gated {}
  foreach gate $gates {
    set arrival [register_arrival [gated_sinks $gate]]
    if {$arrival ne ""} {
      lappend gated $arrival
    }
  }
  set gated [lsort -real $gated]
  set gated_median [lindex $gated [expr {[llength $gated] / 2}]]
  set delayed 0
  if {$gated_median > $target + 12.0} {
    delay_ahead $block $gate_buffer [$free_root findITerm A] "clock_free_delay$round"
    utl::info FLW 946 [format "Clock balance round %d: free tree %.1f ps, gated median %.1f ps, free tree delayed" \
      $round $target $gated_median]
    continue
  }

  foreach gate $gates {
    set arrival [register_arrival [gated_sinks $gate]]
    if {$arrival eq "" || $arrival > $target - 12.0} {
      continue
    }
    delay_ahead $block $gate_buffer [$gate findITerm CLK] "[$gate getName]_delay$round"
    incr delayed
  }
  utl::info FLW 946 [format "Clock balance round %d: free tree %.1f ps, gated median %.1f ps, %d clock gates delayed" \
    $round $target $gated_median $delayed]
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
