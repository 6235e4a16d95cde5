# Functional ECO on release 1.2's block: core_seen in the register port
#
# The patched synthesis puts a flop between core_live and the inverter that
# fed done's gates, and takes that inverter's output from the flop's QN. We
# make the same change here: the new scan flop on the register port's rclk
# leaf, in the rclk chain, placed where the inverter stood. Every start cell
# but the inverter keeps its place, and only the nets that changed are
# routed again.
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
if {[llength $loads] != 1 || ![string match INV* [[[lindex $loads 0] getInst] getMaster] getName]]} {
  error "regport: core_live should drive one inverter, it drives [llength $loads] pins"
}
set inverter [[lindex $loads 0] getInst]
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
foreach net [list $live $inverted $clock $scan_enable $chain_input] {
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
