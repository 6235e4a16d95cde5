# ECO on the routed block: the last setup and hold misses at the ports
#
# Setup misses on the feed and west inputs come from the hold buffers that
# the -25 ps minimum input delay needs at FF. Where the endpoint has hold
# slack to spare at FF, one of those buffers goes. Hold misses get buffers of
# their own in front of the failing pin, where the endpoint has setup slack to
# spare at SS. Only the nets whose pins change are routed again. Reads the
# base run's 6_final.odb with its extracted parasitics and writes the ECO
# run's 6_1_fill.odb, from which the flow's final report and GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_final.spef
}
set block [ord::get_db_block]
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]

# Targets and the cells' delays (ps): a BUFx2_ASAP7_75t_R hold buffer takes
# about 30 ps at SS and 12 ps at FF on these nets
# Endpoints within the margins are left alone, so that as few nets as
# possible are routed again.
set setup_target 6.0
set hold_target 4.0
set setup_margin 3.0
set hold_margin 1.0
set buffer_slow 35.0
set buffer_fast 12.0
set hold_cell BUFx2_ASAP7_75t_R

proc worst_slack {side corner args} {
  set path_ends [find_timing_paths {*}$args -path_delay $side -corner $corner -group_path_count 1 -endpoint_path_count 1]
  if {[llength $path_ends] == 0} {
    return 1e6
  }
  return [get_property [lindex $path_ends 0] slack]
}

# Names of the signal nets of the cells within reach (um) of any of the boxes
proc nets_near {boxes reach} {
  set block [ord::get_db_block]
  set margin [expr {round($reach * [$block getDbUnitsPerMicron])}]
  set names {}
  foreach box $boxes {
    set x_low [expr {[$box xMin] - $margin}]
    set x_high [expr {[$box xMax] + $margin}]
    set y_low [expr {[$box yMin] - $margin}]
    set y_high [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
      set cell [$inst getBBox]
      if {[$cell xMax] < $x_low || [$cell xMin] > $x_high || [$cell yMax] < $y_low || [$cell yMin] > $y_high} {
        continue
      }
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
          lappend names [$net getName]
        }
      }
    }
  }
  return [lsort -unique $names]
}

proc db_net {name} {
  set net [[ord::get_db_block] findNet $name]
  if {$net eq "NULL"} {
    set found [get_nets -quiet $name]
    if {[llength $found] == 1} {
      set net [sta::sta_to_db_net $found]
    }
  }
  return $net
}

# Instances and input pins along a path, from its start to its end
proc path_points {path_end} {
  set instances {}
  set inputs {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    set name [get_full_name $pin]
    if {[llength [get_ports -quiet $name]] > 0} {
      continue
    }
    set inst [get_full_name [get_cells -of_objects $pin]]
    if {[lsearch -exact $instances $inst] < 0} {
      lappend instances $inst
    }
    if {[get_property $pin direction] eq "input"} {
      lappend inputs $name
    }
  }
  return [list $instances $inputs]
}

report_worst_slack -max
report_worst_slack -min

# Setup misses at SS: drop the hold buffer nearest the endpoint where FF hold
# allows it at every endpoint behind the buffer. The paths are read out
# first, since each search frees the paths of the last.
set misses {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [lindex [path_points $path_end] 0]]
}
set removals {}
foreach miss $misses {
  lassign $miss endpoint slack instances
  set chosen ""
  set hold_slack ""
  foreach inst [lreverse $instances] {
    if {![regexp {(^|/)hold[0-9]+$} $inst] || [lsearch -exact $removals $inst] >= 0} {
      continue
    }
    set hold_slack [worst_slack min fast -through [get_pins $inst/Y]]
    if {$hold_slack - $buffer_fast >= $hold_target} {
      set chosen $inst
    }
    break
  }
  if {$chosen eq ""} {
    utl::warn FLW 961 [format "setup %.1f ps at %s: no hold buffer can go (FF hold slack behind the nearest: %s ps)" \
      $slack $endpoint $hold_slack]
    continue
  }
  lappend removals $chosen
  utl::info FLW 962 [format "setup %.1f ps at %s: removing %s (FF hold slack behind it %.1f ps)" \
    $slack $endpoint $chosen $hold_slack]
}

# Hold misses at FF: buffers in front of the input pin nearest the endpoint,
# along the failing path, where SS setup allows them on every path through
# that pin
set misses {}
foreach path_end [find_timing_paths -path_delay min -corner fast -slack_max $hold_margin \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [lindex [path_points $path_end] 1]]
}
set insertions {}
foreach miss $misses {
  lassign $miss endpoint slack inputs
  set count [expr {int(ceil(($hold_target - $slack) / $buffer_fast))}]
  set chosen ""
  foreach pin [lreverse $inputs] {
    set setup_slack [worst_slack max slow -through [get_pins $pin]]
    if {$setup_slack - $count * $buffer_slow >= $setup_target} {
      set chosen $pin
      break
    }
  }
  if {$chosen eq ""} {
    utl::warn FLW 963 [format "hold %.1f ps at %s: no pin on the path has setup slack for %d buffers" \
      $slack $endpoint $count]
    continue
  }
  lappend insertions [list $chosen $count]
  utl::info FLW 964 [format "hold %.1f ps at %s: %d buffers at %s (SS setup slack through it %.1f ps)" \
    $slack $endpoint $count $chosen $setup_slack]
}

if {$dry_run} {
  utl::info FLW 965 "Dry run: [llength $removals] removals, [llength $insertions] insertions"
  exit 0
}

# Edits, with every other cell locked in place
remove_fillers
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
source $::env(FASTROUTE_TCL)
global_route -start_incremental

set touched {}
set edit_points {}
foreach name $removals {
  set inst [sta::sta_to_db_inst [get_cells $name]]
  lappend edit_points [$inst getBBox]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend touched [$net getName]
    }
  }
  remove_buffers $name
}

set number 0
set new_buffers {}
foreach entry $insertions {
  lassign $entry pin_name count
  for {set step 0} {$step < $count} {incr step} {
    set pin [get_pins $pin_name]
    set net [get_nets -of_objects $pin]
    lappend touched [get_full_name $net]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    set new_buffer eco_hold$number
    insert_buffer -buffer_cell $hold_cell -net $net -load_pins $pin \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
      -buffer_name eco_hold$number -net_name eco_hold_net$number
    lappend touched eco_hold_net$number
    lappend new_buffers $new_buffer
    incr number
  }
}
# A site of padding each side keeps the new buffers off their neighbours'
# pin access
set_placement_padding -instances [get_cells $new_buffers] -left 1 -right 1
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Signal nets of every cell within 3 um of an edit are routed again too.
# With their old wires in place the router found no access to a scan input
# beside a removed buffer (DRT-1231) and stopped.
foreach name $new_buffers {
  lappend edit_points [[sta::sta_to_db_inst [get_cells $name]] getBBox]
}
lappend touched {*}[nets_near $edit_points 3.0]

# New routes for every net whose pins changed
set destroyed 0
foreach name [lsort -unique $touched] {
  set net [db_net $name]
  if {$net eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 966 "[llength $removals] buffers removed, $number inserted, $destroyed wires destroyed"
global_connect
global_route -end_incremental
# Should the router still stop on a pin that it finds no access to, the nets
# around that pin lose their wires too, and it runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1} message]} {
    break
  }
  set log [open $::env(LOG_DIR)/eco.log]
  set text [read $log]
  close $log
  set names {}
  foreach {match pin} [regexp -all -inline {DRT-1231\] Pin (\S+) does not} $text] {
    lappend names [string map {\\ {}} $pin]
  }
  set names [lsort -unique $names]
  if {$attempt > 3 || [llength $names] == 0} {
    error "detailed_route failed: $message"
  }
  set boxes {}
  foreach name $names {
    lappend boxes [[sta::sta_to_db_inst [get_cells -of_objects [get_pins $name]]] getBBox]
  }
  foreach net_name [nets_near $boxes 3.0] {
    set net [db_net $net_name]
    if {$net ne "NULL" && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  foreach name $names {
    utl::warn FLW 967 "No access to $name: the nets within 3 um are routed again"
  }
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
