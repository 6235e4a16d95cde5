# After the tree: leaf arrivals, port budgets against the built tree, then
# setup and hold repair

set block [ord::get_db_block]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Leaf clusters

# A leaf is a buffer that the tree step put in front of its registers or an
# SRAM. Its cluster's mean arrival at the slow corner is logged against the
# mean of all leaves of clk.
proc clock_of {leaf} {
  set pin [get_pins [$leaf getName]/A]
  return [get_property [get_property $pin clocks] name]
}

proc leaf_arrivals {block} {
  set result {}
  foreach inst [$block getInsts] {
    if {![string match clock_leaf_* [$inst getName]]} {
      continue
    }
    set sum 0.0
    set count 0
    foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set arrival [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
      if {$arrival ne "" && $arrival ne "INF"} {
        set sum [expr {$sum + $arrival}]
        incr count
      }
    }
    if {$count > 0 && [clock_of $inst] eq "clk"} {
      lappend result [list [$inst getName] [expr {$sum / $count}] $count]
    }
  }
  return $result
}

proc log_leaves {block label} {
  set leaves [leaf_arrivals $block]
  set means {}
  foreach leaf $leaves {
    lappend means [lindex $leaf 1]
  }
  set means [lsort -real $means]
  set total 0.0
  foreach mean $means {
    set total [expr {$total + $mean}]
  }
  utl::info FLW 946 [format "%s: %d leaves, means %.1f to %.1f ps, average %.1f ps" $label [llength $means] \
    [lindex $means 0] [lindex $means end] [expr {$total / [llength $means]}]]
  return $leaves
}
set leaves [log_leaves $block "Clock leaves at SS, as built"]

# Tap and leaf sizes

# The taps' loads, the leaves' loads and the wires below them differ. Each
# tap buffer of the H-tree, then each leaf buffer, is resized to bring the
# mean arrival at the registers below it to a common target, the
# CLOCK_BALANCE_QUANTILE of those means. The taps take out differences
# between regions, the leaves those within one. CLOCK_LEAF_SIZES runs from
# the strongest buffer to the weakest, so the arrival grows along it and a
# binary search finds the size closest to the target. A size is taken only
# if the slew at every pin that the buffer drives stays within
# CLOCK_LEAF_SLEW at the slow corner.
proc loads_of {inst} {
  return [get_pins -of_objects [get_nets -of_objects [get_pins $inst/Y]] -filter "direction == input"]
}

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max_rise])}]
  }
  return $worst
}

# Resizes each driver of a list of driver, sink pins, and driven pins, to
# the given target or else to the quantile of their means
proc balance {drivers sizes label {target ""}} {
  set means {}
  foreach driver $drivers {
    lappend means [mean_arrival [lindex $driver 1]]
  }
  if {$target eq ""} {
    set sorted [lsort -real $means]
    set target [lindex $sorted [expr {int($::env(CLOCK_BALANCE_QUANTILE) * ([llength $sorted] - 1))}]]
  }
  set changed 0
  foreach driver $drivers mean $means {
    lassign $driver name sinks driven
    if {abs($mean - $target) <= $::env(CLOCK_BALANCE_TOLERANCE)} {
      continue
    }
    set cell [get_cells $name]
    set original [get_property $cell ref_name]
    set best $original
    set best_error [expr {abs($mean - $target)}]
    set low 0
    set high [expr {[llength $sizes] - 1}]
    while {$low <= $high} {
      set middle [expr {($low + $high) / 2}]
      set size [lindex $sizes $middle]
      replace_cell $cell $size
      set mean [mean_arrival $sinks]
      set slew_ok [expr {[worst_slew $driven] <= $::env(CLOCK_LEAF_SLEW)}]
      if {$slew_ok && abs($mean - $target) < $best_error} {
        set best [get_property $size name]
        set best_error [expr {abs($mean - $target)}]
      }
      if {$mean < $target && $slew_ok} {
        set low [expr {$middle + 1}]
      } else {
        set high [expr {$middle - 1}]
      }
    }
    replace_cell $cell [lindex [get_lib_cells */$best] 0]
    if {$best ne $original} {
      incr changed
    }
  }
  estimate_parasitics -placement
  utl::info FLW 947 [format "%s: target %.1f ps, %d of %d resized" $label $target $changed [llength $drivers]]
}

set sizes {}
foreach name $::env(CLOCK_LEAF_SIZES) {
  lappend sizes [lindex [get_lib_cells */$name] 0]
}

# Each leaf with its registers, and each tap with the registers of its leaves
set leaf_entries {}
set tap_sinks [dict create]
foreach leaf $leaves {
  set name [lindex $leaf 0]
  set pins [loads_of $name]
  lappend leaf_entries [list $name $pins $pins]
  set stage [get_property [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects [get_pins $name/A]] \
    -filter "direction == output"]] full_name]
  set stage_input [get_pins $stage/[expr {[string match ICG* [get_property [get_cells $stage] ref_name]] ? "CLK" : "A"}]]
  set tap [get_property [get_cells -of_objects [get_pins -of_objects [get_nets -of_objects $stage_input] \
    -filter "direction == output"]] full_name]
  dict lappend tap_sinks $tap {*}$pins
}
set tap_entries {}
dict for {tap pins} $tap_sinks {
  if {[string match clock_tree_* $tap]} {
    lappend tap_entries [list $tap $pins [loads_of $tap]]
  }
}
for {set round 1} {$round <= 2} {incr round} {
  balance $tap_entries $sizes "Clock taps, round $round"
  balance $leaf_entries $sizes "Clock leaves, round $round"
}

# The port budgets count from the register at the mean arrival of all clk
# sinks, so the port registers' leaves are brought to that mean last
set all_pins {}
set port_entries {}
foreach entry $leaf_entries {
  lappend all_pins {*}[lindex $entry 1]
  if {[dict exists $::port_leaves [lindex $entry 0]]} {
    lappend port_entries $entry
  }
}
balance $port_entries $sizes "Port register leaves" [mean_arrival $all_pins]
set leaves [log_leaves $block "Clock leaves at SS, balanced"]

set file [open $::env(REPORTS_DIR)/clock_leaves.txt w]
foreach leaf [lsort -real -index 1 $leaves] {
  puts $file [format "%-60s %7.1f %3d %s" {*}$leaf [get_property [get_cells [lindex $leaf 0]] ref_name]]
}
close $file

# Port budgets follow the mean arrival at the registers once the tree exists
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
