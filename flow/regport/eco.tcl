# Functional ECO on release 1.2's block: the register port's completion
#
# The patched synthesis puts a flop between core_live and the inverter that
# fed done's gates, takes that inverter's output from the flop's QN, and
# gives md_regs' request synchronizer the core reset where it had a constant
# 1. We make the same changes here: the new scan flop on the register port's
# rclk leaf, in the rclk chain, placed where the inverter stood, and the two
# tied pins on the nearest copy of core_rst_n. Every start cell but the
# removed ones keeps its place, and only the nets that changed are routed
# again.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set report [open $::env(REGPORT_REPORT) w]
puts $report "# Cells and nets that the ECO changed (flow/regport/eco.tcl)"

proc location_of {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# core_live and the inverter on it
set live [$block findNet u_regport/core_live]
if {$live eq "NULL"} {
  error "regport: no net u_regport/core_live"
}
set loads {}
foreach iterm [$live getITerms] {
  if {[$iterm isInputSignal]} {
    lappend loads $iterm
  }
}
set inverter [[lindex $loads 0] getInst]
if {[llength $loads] != 1 || ![string match INV* [[$inverter getMaster] getName]]} {
  error "regport: core_live should drive one inverter, it drives [llength $loads] pins"
}
set inverted [[$inverter findITerm Y] getNet]
set inverter_place [location_of $inverter]
utl::info FLW 990 "Inverter [$inverter getName] ([[$inverter getMaster] getName]) on core_live drives [$inverted getName]"

# The neighbour in the rclk chain: the nearest rclk scan flop
set neighbour NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || ![string match *rclk* [$clock getName]]} {
    continue
  }
  if {$neighbour eq "NULL" || [distance [location_of $inst] $inverter_place] < [distance [location_of $neighbour] $inverter_place]} {
    set neighbour $inst
  }
}
if {$neighbour eq "NULL"} {
  error "regport: no scan flop on rclk"
}

# md_regs' request synchronizer takes the core reset in place of its tie cells, from the copy
# of core_rst_n that has a load nearest to it
proc copies_of {net} {
  set found [list $net]
  for {set index 0} {$index < [llength $found]} {incr index} {
    foreach iterm [[lindex $found $index] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && [lsearch -exact $found $output] < 0} {
          lappend found $output
        }
      }
    }
  }
  return $found
}
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set tied {}
foreach inst [$block getInsts] {
  if {![string match u_regs/u_req_sync/* [$inst getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && [driver_of $net] ne "NULL" \
        && [string match TIEHI* [[[driver_of $net] getMaster] getName]]} {
      lappend tied $iterm
    }
  }
}
if {[llength $tied] != 2} {
  error "regport: u_req_sync should have two pins on a tie cell, it has [llength $tied]"
}
set core_reset [$block findNet core_rst_n]
if {$core_reset eq "NULL"} {
  error "regport: no net core_rst_n"
}
set touched {}
set tie_nets {}
foreach iterm $tied {
  set here [location_of [$iterm getInst]]
  set best NULL
  foreach copy [copies_of $core_reset] {
    foreach load [$copy getITerms] {
      if {[$load isInputSignal] && ($best eq "NULL" || [distance [location_of [$load getInst]] $here] < $best_distance)} {
        set best $copy
        set best_distance [distance [location_of [$load getInst]] $here]
      }
    }
  }
  set tie_net [$iterm getNet]
  $iterm disconnect
  $iterm connect $best
  lappend touched $best
  lappend tie_nets $tie_net
  puts $report "reconnected\t[[$iterm getInst] getName]/[[$iterm getMTerm] getName]\t[$tie_net getName]\t[$best getName]"
  utl::info FLW 992 "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] from a tie cell to [$best getName]"
}

# A tie cell left without a load goes
foreach tie_net [lsort -unique $tie_nets] {
  if {[$tie_net getITermCount] == 1} {
    set tie [driver_of $tie_net]
    puts $report "removed\t[$tie getName]"
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  } else {
    lappend touched $tie_net
  }
}

# The flop, as the flow makes a DFFHQNx1 of synthesis
remove_fillers
set flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] {u_regport/core_seen$_DFF_P_}]
if {$flop eq "NULL"} {
  error "regport: cannot create the flop"
}
set chain_input [[$neighbour findITerm SI] getNet]
set scan_enable [[$neighbour findITerm SE] getNet]
set clock [[$neighbour findITerm CLK] getNet]
puts $report "removed\t[$inverter getName]"
odb::dbInst_destroy $inverter
[$flop findITerm D] connect $live
[$flop findITerm QN] connect $inverted
[$flop findITerm CLK] connect $clock
[$flop findITerm SE] connect $scan_enable
[$flop findITerm SI] connect $chain_input
[$neighbour findITerm SI] disconnect
[$neighbour findITerm SI] connect $inverted
utl::info FLW 991 "Flop [$flop getName] on [$clock getName], in the chain ahead of [$neighbour getName]"

# Place and legalize with every other cell locked
$flop setLocation [expr {round([lindex $inverter_place 0])}] [expr {round([lindex $inverter_place 1])}]
$flop setPlacementStatus PLACED
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && $inst ne $flop} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
lassign [location_of $flop] x y
puts $report [format "placed\t%s\t%s\t%.3f\t%.3f" [$flop getName] [[$flop getMaster] getName] \
  [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]

# Nets whose pins changed lose their wires and are routed again
foreach net [concat [list $live $inverted $clock $scan_enable $chain_input] [lsort -unique $touched]] {
  puts $report "rerouted\t[$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
global_connect
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
orfs_write_db $::env(RESULTS_DIR)/regport_global_route.odb

# Detailed routing with the flow's arguments, as release 1.2's ECO runs it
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
log_cmd detailed_route {*}$route_args
orfs_write_db $::env(RESULTS_DIR)/regport_detailed_route.odb

# Fillers as the flow places them after routing
filler_placement $::env(FILL_CELLS)
close $report
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
