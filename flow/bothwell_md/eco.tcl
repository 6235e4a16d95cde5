# ECO on the routed block: the clock's latest clusters and the last setup and
# hold misses at the ports
#
# The edits are planned ahead of this session, from sign-off's parasitics
# of the routed database at each corner, one corner a session
# (eco_timing.tcl, eco_plan.py):
#   ECO_CLOCK_PLAN  trim buffers that go from the latest clock clusters,
#                   leaf buffers that become BUFx16f where clock slew is high,
#                   trim buffers made SLVT, and clock pins that move to
#                   another leaf net
#   ECO_PORT_PLAN   hold buffers that go where setup misses, hold cells
#                   that go in front of pins where hold misses, and cells
#                   swapped to another threshold-voltage flavour
#                   (eco_swap.py)
# A plan of swaps alone changes no outline and no pin, so the session swaps
# the cells and writes the database with every wire as it was.
# This session makes the edits, legalizes only the new and resized cells,
# and routes again the nets whose pins change, and the clock nets under the
# tree's non-default rule, with the routing set-up that the flow's database
# carries. Every other wire stays as it is.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc plan_lines {path} {
  set lines {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line ne "" && [string index $line 0] ne "#"} {
      lappend lines [split $line "\t"]
    }
  }
  close $handle
  return $lines
}

# Clock edits
# A trim buffer that goes is the last of its chain: its output feeds the
# leaf buffer, which takes its input net.
set clock_nets {}
set untrimmed 0
set upsized {}
set strong [[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL]
set moved 0
foreach entry [plan_lines $::env(ECO_CLOCK_PLAN)] {
  lassign $entry kind name figure
  if {$kind eq "move"} {
    set iterm [sta::sta_to_db_pin [get_pins $name]]
    set target [$block findNet $figure]
    if {$target eq "NULL"} {
      error "eco: no net $figure in the clock plan"
    }
    utl::info FLW 965 "Clock pin $name from [[$iterm getNet] getName] to $figure"
    lappend clock_nets [$iterm getNet] $target
    $iterm disconnect
    $iterm connect $target
    incr moved
    continue
  }
  # The plan names gated branches' buffers as sign-off's flat export does;
  # this database escapes the slash
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    set inst [$block findInst [string map {/ \\/} $name]]
  }
  if {$inst eq "NULL"} {
    error "eco: no instance $name in the clock plan"
  }
  if {$kind eq "untrim"} {
    utl::info FLW 967 [format "Trim buffer %s out, latest sink behind it %.1f ps at SS" $name $figure]
    set input [[$inst findITerm A] getNet]
    set output [[$inst findITerm Y] getNet]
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
    incr untrimmed
  } elseif {$kind eq "speed"} {
    utl::info FLW 964 "Trim buffer $name to $figure"
    $inst swapMaster [[ord::get_db] findMaster $figure]
    lappend clock_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
  } elseif {$kind eq "upsize"} {
    utl::info FLW 968 [format "Leaf buffer %s to BUFx16f, clock pin slew %.1f ps at SS" $name $figure]
    $inst swapMaster $strong
    lappend clock_nets [[$inst findITerm A] getNet] [[$inst findITerm Y] getNet]
    lappend upsized $inst
  } else {
    error "eco: unknown clock plan line: $entry"
  }
}
foreach net [lsort -unique $clock_nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::info FLW 969 "$untrimmed trim buffers out, [llength $upsized] leaf buffers upsized, $moved clock pins moved"

# Port edits
set removals {}
set insertions {}
set swaps {}
foreach entry [plan_lines $::env(ECO_PORT_PLAN)] {
  lassign $entry kind name count cell
  if {$kind eq "remove"} {
    lappend removals $name
  } elseif {$kind eq "insert"} {
    lappend insertions [list $name $count $cell]
  } elseif {$kind eq "swap"} {
    lappend swaps [list $name $count]
  } else {
    error "eco: unknown port plan line: $entry"
  }
}

# Threshold-voltage swaps: the flavours share outline and pins
foreach entry $swaps {
  lassign $entry name master_name
  # the plan names cells as the timer does
  set found [get_cells -quiet $name]
  set inst [expr {[llength $found] == 1 ? [sta::sta_to_db_inst $found] : "NULL"}]
  set master [[ord::get_db] findMaster $master_name]
  if {$inst eq "NULL" || $master eq "NULL"} {
    error "eco: cannot swap $name to $master_name"
  }
  set old [$inst getMaster]
  if {[$old getWidth] != [$master getWidth] || [$old getHeight] != [$master getHeight]} {
    error "eco: $master_name differs in size from [$old getName]"
  }
  utl::info FLW 963 "Cell $name from [$old getName] to $master_name"
  $inst swapMaster $master
}
if {[llength $clock_nets] == 0 && [llength $removals] == 0 && [llength $insertions] == 0} {
  utl::info FLW 962 "[llength $swaps] cells swapped; no wire changes"
  check_placement
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  exit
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

# Netlist edits
# The flow routed before its fillers went in, and so does the ECO.
remove_fillers

set touched {}
foreach name $removals {
  lappend touched {*}[signal_nets $name]
}
# remove_buffers with no names would strip every buffer, the tree too
if {[llength $removals] > 0} {
  remove_buffers {*}$removals
}

# insert_buffer takes the name as a prefix, so the new buffer is found as
# the driver of the pin's net
# Upsized leaf buffers are legalized with the new buffers
set new_buffers $upsized
foreach entry $insertions {
  lassign $entry pin_name count hold_cell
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
