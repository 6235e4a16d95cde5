# ECO on the routed block: the clock's latest clusters and the last setup and
# hold misses at the ports
#
# The clock edits come first (see below). Setup misses on the feed and west
# inputs come from the hold buffers that the negative minimum input delays
# need at FF. Where the endpoint has hold slack to spare at FF, one of those
# buffers goes. Hold misses get buffers of their own in front of the failing
# pin, where the endpoint has setup slack to spare at SS. The nets whose pins
# change, and the clock nets under the tree's non-default rule, are routed
# again with the routing set-up that the flow's database carries. Every other
# wire stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set dry_run [expr {[info exists ::env(ECO_DRY_RUN)] && $::env(ECO_DRY_RUN)}]

# Clock edits
# The tree step delays early leaf clusters with BUFx2 trim buffers, judged on
# placement parasitics. Where routing left a trimmed cluster among the latest
# sinks, one trim buffer in front of it goes, which takes about 20 ps off
# those sinks. A leaf buffer whose sinks see more than the slew target at SS
# becomes a BUFx16f. A cluster counts as late when its latest sink is within
# 5 ps of the latest sink of the tree.
set clock_slew 60.0
set clock_port [sta::get_port_pin [get_ports clk]]
sta::find_timing
set clock_origin [get_property $clock_port arrival_max_rise]
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    set name [[$iterm getMTerm] getName]
    if {[$master isBlock] && $name eq "clk"} {
      lappend sinks $iterm
    } elseif {$name eq "CLK" && [$master isSequential] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}
proc sinks_below {net} {
  set sinks [clock_sinks $net]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || [[$inst getMaster] isBlock]} {
      continue
    }
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] && [[$iterm getMTerm] getName] eq "A"} {
      lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
      lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    }
  }
  return $sinks
}
set clock_latest 0.0
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
  if {"clk" ni [get_property [get_property $pin clocks] name]} {
    continue
  }
  if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  set clock_latest [expr {max($clock_latest, [get_property $pin arrival_max_rise] - $clock_origin)}]
}
set clock_late [expr {$clock_latest - 5.0}]
utl::info FLW 970 [format "Latest clock sink %.1f ps after the port, late from %.1f ps" $clock_latest $clock_late]
set untrimmed {}
set upsized {}
set clock_nets {}
foreach inst [$block getInsts] {
  if {![regexp {_trim[0-9]+$} [$inst getName]]} {
    continue
  }
  set latest 0.0
  foreach iterm [sinks_below [[$inst findITerm Y] getNet]] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set latest [expr {max($latest, [get_property $pin arrival_max_rise] - $clock_origin)}]
  }
  if {$latest > $clock_late} {
    lappend untrimmed [list $inst $latest]
  }
}
# one trim buffer a cluster: the chain's last, whose output feeds the leaf
set seen {}
foreach entry $untrimmed {
  lassign $entry inst latest
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm Y] getNet]
  set last 1
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {_trim[0-9]+$} [[$iterm getInst] getName]]} {
      set last 0
    }
  }
  if {!$last} {
    continue
  }
  utl::info FLW 967 [format "Trim buffer %s out, latest sink behind it %.1f ps" [$inst getName] $latest]
  if {$dry_run} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  [$inst findITerm A] disconnect
  [$inst findITerm Y] disconnect
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
  lappend clock_nets $input
  lappend seen $inst
}
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
foreach inst [$block getInsts] {
  if {![string match clkbuf_leaf_* [$inst getName]] || [[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_SL"} {
    continue
  }
  set worst 0.0
  foreach iterm [clock_sinks [[$inst findITerm Y] getNet]] {
    set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  if {$worst > $clock_slew} {
    utl::info FLW 968 [format "Leaf buffer %s to BUFx16f, clock pin slew %.1f ps at SS" [$inst getName] $worst]
    if {!$dry_run} {
      $inst swapMaster $strong
      lappend clock_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
      lappend upsized $inst
    }
  }
}
foreach net [lsort -unique $clock_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 969 "[llength $seen] trim buffers out, [llength $upsized] leaf buffers upsized"

# Targets and the cells' delays (ps): a BUFx2_ASAP7_75t_R hold buffer takes
# about 30 ps at SS and 12 ps at FF on these nets. Endpoints within the
# margins are left alone, so that few nets are routed again. Misses beyond
# the last limit belong to the flow, not to this script.
set setup_target 6.0
set hold_target 4.0
set setup_margin 3.0
set hold_margin 1.0
set buffer_slow 35.0
set buffer_fast 12.0
set largest_fix 40.0
set hold_cell BUFx2_ASAP7_75t_R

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

# Names of an instance's signal nets, as the timer gives them
proc signal_nets {inst_name} {
  set names {}
  foreach net [get_nets -quiet -of_objects [get_pins -of_objects [get_cells $inst_name]]] {
    if {[[sta::sta_to_db_net $net] getSigType] eq "SIGNAL"} {
      lappend names [get_full_name $net]
    }
  }
  return $names
}

report_worst_slack -max
report_worst_slack -min

# Setup misses at SS: drop the hold buffer nearest the endpoint where FF hold
# allows it at every endpoint behind the buffer. The paths are read out
# first, since each search frees the paths of the last. Slack through a pin
# is read as the pin's own slack: a search with -through leaves the pin
# marked as constrained, and remove_buffers then refuses it (RSZ-0097).
set misses {}
foreach path_end [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
    -group_path_count 200 -endpoint_path_count 1] {
  lappend misses [list [get_full_name [get_property $path_end endpoint]] [get_property $path_end slack] \
    [lindex [path_points $path_end] 0]]
}
set removals {}
foreach miss $misses {
  lassign $miss endpoint slack instances
  if {$slack < -$largest_fix} {
    utl::warn FLW 960 [format "setup %.1f ps at %s: beyond the ECO's reach" $slack $endpoint]
    continue
  }
  set chosen ""
  set hold_slack ""
  foreach inst [lreverse $instances] {
    if {![regexp {(^|/)hold[0-9]+$} $inst] || ![get_property [get_lib_cells -of_objects [get_cells $inst]] is_buffer]} {
      continue
    }
    if {[lsearch -exact $removals $inst] >= 0} {
      set chosen $inst
      break
    }
    set hold_slack [get_property [get_pins $inst/Y] slack_min]
    if {$hold_slack - $buffer_fast >= $hold_target} {
      set chosen $inst
      lappend removals $inst
    }
    break
  }
  if {$chosen eq ""} {
    utl::warn FLW 961 [format "setup %.1f ps at %s: no hold buffer can go (FF hold slack behind the nearest: %s ps)" \
      $slack $endpoint $hold_slack]
    continue
  }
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
  if {$slack < -$largest_fix} {
    utl::warn FLW 960 [format "hold %.1f ps at %s: beyond the ECO's reach" $slack $endpoint]
    continue
  }
  set count [expr {int(ceil(($hold_target - $slack) / $buffer_fast))}]
  set chosen ""
  foreach pin [lreverse $inputs] {
    set setup_slack [get_property [get_pins $pin] slack_max]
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

# Netlist edits
# The flow routed before its fillers went in, and so does the ECO.
remove_fillers

set touched {}
foreach name $removals {
  lappend touched {*}[signal_nets $name]
}
if {[llength $removals] > 0} {
  remove_buffers {*}$removals
}

# insert_buffer takes the name as a prefix, so the new buffer is found as
# the driver of the pin's net
# Upsized leaf buffers are legalized with the new buffers
set new_buffers $upsized
foreach entry $insertions {
  lassign $entry pin_name count
  for {set step 0} {$step < $count} {incr step} {
    set pin [get_pins $pin_name]
    lassign [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getLocation] x y
    insert_buffer -buffer_cell $hold_cell -load_pins $pin -buffer_name eco_hold \
      -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
    set buffer [get_cells -of_objects $driver]
    lappend new_buffers [sta::sta_to_db_inst $buffer]
    lappend touched {*}[signal_nets [get_full_name $buffer]]
  }
}

# Legalization moves only the new buffers
set origins {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $new_buffers $inst] < 0} {
    $inst setPlacementStatus LOCKED
    lappend origins $inst
  }
}
detailed_placement
foreach inst $origins {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets whose pins changed lose their wires. A removed buffer takes one of
# its two nets with it.
set destroyed 0
foreach name [lsort -unique $touched] {
  set found [get_nets -quiet $name]
  if {[llength $found] != 1} {
    continue
  }
  set net [sta::sta_to_db_net $found]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
utl::info FLW 966 "[llength $removals] buffers removed, [llength $new_buffers] inserted, $destroyed wires destroyed"
global_connect

# Guides with the flow's command (global_route.tcl)
# Incremental global routing can't start from a routed database: it stops on
# the first changed net (GRT-0703), so the guides are made afresh. That takes
# seconds, and the detailed router keeps every wire already in place. Pin
# access is left to the detailed router, which works it out for every
# instance as it did in the flow.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# Detailed routing with the flow's arguments (detail_route.tcl)
#
# The clock nets under the tree's non-default rule are routed again too,
# with their rule. Kept as they were, the router flags 178 spacing markers
# between their M1 and M2 pin vias and the rails (with the rule attached or
# detached) and never clears them, while its checker finds none on the same
# wires of the flow's database.
set clock_nets 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr clock_nets
  }
}
utl::info FLW 968 "$clock_nets clock nets with a non-default rule are routed again"

set route_args ""
append_env_var route_args dbProcessNode -db_process_node 1
append_env_var route_args OR_SEED -or_seed 1
append_env_var route_args OR_K -or_k 1
append_env_var route_args VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer 1
append_env_var route_args VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer 1
append_env_var route_args DISABLE_VIA_GEN -disable_via_gen 0
append_env_var route_args REPAIR_PDN_VIA_LAYER -repair_pdn_vias 1
append_env_var route_args DETAILED_ROUTE_END_ITERATION -droute_end_iter 1
append route_args " -verbose 1 -drc_report_iter_step 5"
set route_args [concat [list -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log] $route_args]

# A pin of an untouched net can lose its access point (DRT-1231). That net
# then loses its wires too, and the router runs again.
for {set attempt 1} {1} {incr attempt} {
  if {![catch {log_cmd detailed_route {*}$route_args} message]} {
    break
  }
  set log [open $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log]
  set text "$message\n[read $log]"
  close $log
  set pins [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} $text]]
  if {$attempt > 3 || [llength $pins] == 0} {
    error "detailed_route failed: $message"
  }
  foreach match $pins {
    regexp {Pin (\S+) does not} $match all name
    set name [string map {\\ {}} $name]
    set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
    if {[$net getSigType] in {POWER GROUND}} {
      error "detailed_route failed: no access to $name on a [$net getSigType] net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    utl::warn FLW 967 "No access to $name: net [$net getName] is routed again"
  }
}

# Fillers, as the flow places them after routing
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
