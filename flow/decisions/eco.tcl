# Functional ECO on the signed block: the DECISIONS register
#
# The plan (flow/decisions/cones.py) lists the cells of the patched synthesis
# to copy, their connections and the flops whose data input moves to a copied
# cone. This session copies them into the routed database, removes the gates
# left without a load, makes the new flops scan flops in the nearest clk
# chain, hangs the new clock gate on the nearest tap of the H-tree with a
# leaf of its own, places only the new cells and routes only the nets that
# changed. Every start cell keeps its place.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]

# Cells by the names of synthesis. The swapped flops carry escaped brackets
# and some cells escaped slashes.
proc find_inst {name} {
  set block [ord::get_db_block]
  foreach variant [list $name [string map {[ \\[ ] \\]} $name] [string map {/ \\/} $name]] {
    set inst [$block findInst $variant]
    if {$inst ne "NULL"} {
      return $inst
    }
  }
  error "decisions: no cell $name in the database"
}

# New nets get plain names. A slash in a top-level name reads as hierarchy to
# the timer on the flow's database, which then misses the net's parasitics.
proc output_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "decisions_[regsub -all {[^A-Za-z0-9_]} [$inst getName] _]_$pin"]
    $iterm connect $net
  }
  return $net
}

proc location_of {inst} {
  lassign [$inst getLocation] x y
  set master [$inst getMaster]
  return [list [expr {$x + [$master getWidth] / 2}] [expr {$y + [$master getHeight] / 2}]]
}

proc distance {a b} {
  return [expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}]
}

# Plan
set plan {}
set handle [open $::env(DECISIONS_PLAN)]
foreach line [split [read $handle] "\n"] {
  if {$line ne "" && [string index $line 0] ne "#"} {
    lappend plan [split $line "\t"]
  }
}
close $handle

# New cells. Flops become the scan flop of the same drive and Vt, as the
# flow swaps them; gates keep the master of synthesis. A gate is named after
# its synthesis name with a prefix, since the frozen design may use the name.
set new_cells [dict create]
set new_flops {}
set clock_gate NULL
foreach entry $plan {
  lassign $entry kind name master role
  if {$kind ne "cell"} {
    continue
  }
  if {$role eq "register" && [regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    set inst [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] [string map {[ \\[ ] \\]} $name]]
    lappend new_flops $inst
  } elseif {$role eq "register" && [string match ICG* $master]} {
    # one level below its unit, as the other new cells, for the same reason
    set unit [lindex [split $name /] 0]
    set inst [odb::dbInst_create $block [$db findMaster $master] "$unit/[join [lrange [split $name /] 1 end] _]"]
    set clock_gate $inst
  } elseif {$role eq "gate"} {
    set unit [file dirname $name]
    set inst [odb::dbInst_create $block [$db findMaster $master] "$unit/decisions[file tail $name]"]
  } else {
    error "decisions: no rule for $name ($master, $role)"
  }
  if {$inst eq "NULL"} {
    error "decisions: cannot create $name"
  }
  dict set new_cells $name $inst
}
if {[llength $new_flops] == 0 || $clock_gate eq "NULL"} {
  error "decisions: the plan has no new flops or no clock gate"
}
utl::info FLW 970 "[dict size $new_cells] cells created, [llength $new_flops] of them flops"

# The net that a plan reference names
proc reference_net {cells kind args} {
  set block [ord::get_db_block]
  switch $kind {
    new {
      set path [lindex $args 0]
      set pin [file tail $path]
      return [output_net [dict get $cells [file dirname $path]] $pin]
    }
    frozen {
      lassign $args name pin
      return [output_net [find_inst $name] $pin]
    }
    port {
      set bterm [$block findBTerm [lindex $args 0]]
      if {$bterm eq "NULL"} {
        error "decisions: no port [lindex $args 0]"
      }
      return [$bterm getNet]
    }
    default {
      error "decisions: no rule for a $kind reference"
    }
  }
}

# Connections. The flops' data inputs that move to a copied cone are noted,
# since the gates of their old cones may be left without a load.
set frozen_loads {}
set rewired_nets {}
set clock_sinks {}
foreach entry $plan {
  set kind [lindex $entry 0]
  if {$kind ni {pin clock rewire}} {
    continue
  }
  lassign $entry kind name pin reference
  set net [reference_net $new_cells $reference {*}[lrange $entry 4 end]]
  if {$kind eq "rewire"} {
    set iterm [[find_inst $name] findITerm $pin]
    lappend rewired_nets [$iterm getNet]
    $iterm disconnect
    $iterm connect $net
    continue
  }
  set iterm [[dict get $new_cells $name] findITerm $pin]
  if {$kind eq "clock"} {
    # the gate's own clock comes from the tree, below
    if {[dict get $new_cells $name] ne $clock_gate} {
      lappend clock_sinks $iterm
    }
  } else {
    $iterm connect $net
    if {$reference in {frozen port}} {
      lappend frozen_loads $iterm
    }
  }
}
utl::info FLW 971 "[llength $rewired_nets] flop inputs moved to the copied cones"

# Gates left without a load, from the old cones backwards. Registers, clock
# cells and cells without a signal output are never removed.
set removed {}
set touched_nets $rewired_nets
set candidates {}
foreach net $rewired_nets {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend candidates [$iterm getInst]
    }
  }
}
while {[llength $candidates] > 0} {
  set inst [lindex $candidates 0]
  set candidates [lrange $candidates 1 end]
  if {[lsearch -exact $removed [$inst getName]] >= 0} {
    continue
  }
  set master [[$inst getMaster] getName]
  if {[regexp {^(SDF|DFF|ICG|DHL|DLL|fakeram)} $master] || [string match clock_* [$inst getName]]} {
    continue
  }
  set loaded 0
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {[$net getBTermCount] > 0 || [$net getITermCount] > 1} {
      set loaded 1
    }
  }
  if {$outputs == 0 || $loaded} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {![$iterm isOutputSignal]} {
      foreach other [$net getITerms] {
        if {[$other isOutputSignal]} {
          lappend candidates [$other getInst]
        }
      }
      lappend touched_nets $net
    }
  }
  set outputs_of [list]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend outputs_of [$iterm getNet]
    }
  }
  lappend removed [$inst getName]
  utl::info FLW 972 "Cell [$inst getName] ([[$inst getMaster] getName]) has no load and is removed"
  odb::dbInst_destroy $inst
  foreach net $outputs_of {
    set index [lsearch -exact $touched_nets $net]
    while {$index >= 0} {
      set touched_nets [lreplace $touched_nets $index $index]
      set index [lsearch -exact $touched_nets $net]
    }
    odb::dbNet_destroy $net
  }
}
utl::info FLW 973 "[llength $removed] cells removed"
set report [open $::env(DECISIONS_REPORT) w]
puts $report "# Cells of the start database removed by the ECO (flow/decisions/eco.tcl)"
foreach name [lsort $removed] {
  puts $report "removed\t$name"
}

# Places. Each new cell starts at the centre of the cells that it connects
# to, new ones included, a few rounds over; legalization then finds it a
# free site near there.
proc neighbours {inst} {
  set found {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK} || [$net getITermCount] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lappend found [$other getInst]
      }
    }
  }
  return $found
}
proc centre {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

set new_insts [dict values $new_cells]
set placed [dict create]
foreach inst $new_insts {
  set points {}
  foreach other [neighbours $inst] {
    if {[lsearch -exact $new_insts $other] < 0} {
      lappend points [location_of $other]
    }
  }
  dict set placed $inst $points
}
set core [$block getCoreArea]
set positions [dict create]
foreach inst $new_insts {
  set points [dict get $placed $inst]
  if {[llength $points] == 0} {
    set points [list [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]]
  }
  dict set positions $inst [centre $points]
}
for {set round 0} {$round < 10} {incr round} {
  foreach inst $new_insts {
    set points [dict get $placed $inst]
    foreach other [neighbours $inst] {
      if {[dict exists $positions $other]} {
        lappend points [dict get $positions $other]
      }
    }
    if {[llength $points] == 0} {
      continue
    }
    dict set positions $inst [centre $points]
  }
}
foreach inst $new_insts {
  lassign [dict get $positions $inst] x y
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}


# Legalization. The fillers go, as in the flow's ECO rounds, and are placed
# again after routing. Only the new cells move.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers

proc legalize {movable} {
  set origins {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $movable $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend origins $inst
    }
  }
  detailed_placement
  foreach inst $origins {
    $inst setPlacementStatus PLACED
  }
}
legalize $new_insts

# Clock. The gate is a stage cell on the tap buffer of the H-tree nearest to
# it, and its leaf buffer drives the new flops' clock pins. Both stand at the
# centre of the flops, as the tree's own stages and leaves do.
set flop_centre [centre [lmap flop $new_flops {location_of $flop}]]
set gated_net [odb::dbNet_create $block "clock_stage_decisions_net"]
$gated_net setSigType CLOCK
[$clock_gate findITerm GCLK] connect $gated_net
set leaf_net [odb::dbNet_create $block "clock_leaf_decisions_net"]
$leaf_net setSigType CLOCK
set leaf [odb::dbInst_create $block [$db findMaster $::env(CLOCK_LEAF_BUFFER)] "clock_leaf_decisions"]
[$leaf findITerm A] connect $gated_net
[$leaf findITerm Y] connect $leaf_net
foreach iterm $clock_sinks {
  $iterm connect $leaf_net
}
lassign $flop_centre centre_x centre_y
$leaf setLocation [expr {round($centre_x)}] [expr {round($centre_y)}]
$leaf setPlacementStatus PLACED
$clock_gate setLocation [expr {round($centre_x - [[$clock_gate getMaster] getWidth])}] [expr {round($centre_y)}]
lappend new_insts $leaf
legalize [list $leaf $clock_gate]

set best_tap NULL
set gate_place [location_of $clock_gate]
foreach inst [$block getInsts] {
  if {![string match clock_tree_*_tap* [$inst getName]]} {
    continue
  }
  if {$best_tap eq "NULL" || [distance [location_of $inst] $gate_place] < [distance [location_of $best_tap] $gate_place]} {
    set best_tap $inst
  }
}
set tap_net [[$best_tap findITerm Y] getNet]
[$clock_gate findITerm CLK] connect $tap_net
set stage_count 0
foreach iterm [$tap_net getITerms] {
  if {![$iterm isOutputSignal]} {
    incr stage_count
  }
}
puts $report "tap\t[$best_tap getName]"
utl::info FLW 974 "Clock gate [$clock_gate getName] on tap [$best_tap getName] ($stage_count stage cells), leaf [$leaf getName] for [llength $clock_sinks] flops"

check_placement -verbose


# Scan. The new flops join the clk chain of the scan flop nearest to them,
# in front of it, in the order of a walk from each flop to the nearest one
# left. Their test enable is the scan_en net of that flop.
set nearest NULL
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [lsearch -exact $new_flops $inst] >= 0} {
    continue
  }
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL" || [string match *rclk* [$clock getName]]} {
    continue
  }
  if {$nearest eq "NULL" || [distance [location_of $inst] $flop_centre] < [distance [location_of $nearest] $flop_centre]} {
    set nearest $inst
  }
}
set scan_enable [[$nearest findITerm SE] getNet]
set chain_input [[$nearest findITerm SI] getNet]
set order {}
set left $new_flops
set here [location_of $nearest]
while {[llength $left] > 0} {
  set best 0
  for {set index 1} {$index < [llength $left]} {incr index} {
    if {[distance [location_of [lindex $left $index]] $here] < [distance [location_of [lindex $left $best]] $here]} {
      set best $index
    }
  }
  set flop [lindex $left $best]
  set left [lreplace $left $best $best]
  lappend order $flop
  set here [location_of $flop]
}
set order [lreverse $order]
set previous $chain_input
foreach flop $order {
  [$flop findITerm SI] connect $previous
  [$flop findITerm SE] connect $scan_enable
  set previous [output_net $flop QN]
}
[$nearest findITerm SI] disconnect
[$nearest findITerm SI] connect $previous
[$clock_gate findITerm SE] disconnect
[$clock_gate findITerm SE] connect $scan_enable
lappend touched_nets $chain_input $previous $scan_enable
puts $report "chain\t[$nearest getName]"
utl::info FLW 975 "[llength $order] flops in the chain ahead of [$nearest getName]"

# Loads on a frozen net move to the copy of that net nearest to them, where
# repair buffered it, so that no far net gains a long branch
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
proc driver_place {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [location_of [$iterm getInst]]
    }
  }
  foreach bterm [$net getBTerms] {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    return [list [$box xMin] [$box yMin]]
  }
  return ""
}
set moved 0
foreach iterm $frozen_loads {
  set net [$iterm getNet]
  set here [location_of [$iterm getInst]]
  set best $net
  set best_distance [distance [driver_place $net] $here]
  foreach copy [lrange [copies_of $net] 1 end] {
    set place [driver_place $copy]
    if {$place ne "" && [distance $place $here] < $best_distance} {
      set best $copy
      set best_distance [distance $place $here]
    }
  }
  if {$best ne $net} {
    $iterm disconnect
    $iterm connect $best
    incr moved
  }
  lappend touched_nets $best
}
utl::info FLW 976 "$moved loads moved to a nearer buffered copy of their net"

# Isolation. A frozen net whose new loads lie away from its own pins would
# gain a long branch on paths that were closed without it (an inverter of
# CTRL.ENABLE on the way to cand_ready lost 18 ps so). Such a net gets a
# buffer beside its pin nearest to the new loads, and the buffer drives them.
set isolation_master [$db findMaster $::env(DECISIONS_ISOLATION_BUFFER)]
set by_net [dict create]
foreach iterm $frozen_loads {
  if {[[$iterm getMTerm] getName] ne "SE"} {
    dict lappend by_net [$iterm getNet] $iterm
  }
}
set buffers {}
dict for {net loads} $by_net {
  set here [centre [lmap iterm $loads {location_of [$iterm getInst]}]]
  set nearest_pin ""
  foreach iterm [$net getITerms] {
    if {[lsearch -exact $loads $iterm] >= 0} {
      continue
    }
    set place [location_of [$iterm getInst]]
    if {$nearest_pin eq "" || [distance $place $here] < [distance $nearest_pin $here]} {
      set nearest_pin $place
    }
  }
  if {$nearest_pin eq "" || [distance $nearest_pin $here] < $::env(DECISIONS_ISOLATION_DISTANCE) * $dbu} {
    continue
  }
  set buffer [odb::dbInst_create $block $isolation_master "decisions_isolation_[llength $buffers]"]
  set output [odb::dbNet_create $block "decisions_isolation_[llength $buffers]_net"]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $output
  }
  $buffer setLocation [expr {round([lindex $nearest_pin 0])}] [expr {round([lindex $nearest_pin 1])}]
  $buffer setPlacementStatus PLACED
  lappend buffers $buffer
  lappend touched_nets $output
}
if {[llength $buffers] > 0} {
  legalize $buffers
  lappend new_insts {*}$buffers
}
utl::info FLW 982 "[llength $buffers] frozen nets get an isolation buffer"
check_placement -verbose

foreach inst $new_insts {
  lassign [location_of $inst] x y
  puts $report [format "placed\t%s\t%s\t%.3f\t%.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
}

# Wires of the nets whose pins changed go, and those nets are routed again
foreach inst $new_insts {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend touched_nets [$iterm getNet]
    }
  }
}
lappend touched_nets $tap_net
set destroyed 0
foreach net [lsort -unique $touched_nets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  puts $report "rerouted\t[$net getName]"
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr destroyed
  }
}
flush $report
utl::info FLW 978 "$destroyed wires destroyed, [llength [lsort -unique $touched_nets]] nets to route"
global_connect

# Guides afresh, as the flow's ECO rounds make them (flow/bothwell_md/eco.tcl)
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt {*}$::env(GLOBAL_ROUTE_ARGS)

# The leaf buffer's size brings the new flops' mean clock arrival closest to
# that of the registers under the same tap, at the slow corner, with the
# clock pins' slew within CLOCK_LEAF_SLEW
estimate_parasitics -global_routing
set tap_pins {}
foreach stage [$tap_net getITerms] {
  if {[$stage isOutputSignal] || [$stage getInst] eq $clock_gate} {
    continue
  }
  set stage_inst [$stage getInst]
  foreach output [$stage_inst getITerms] {
    if {![$output isOutputSignal]} {
      continue
    }
    foreach leaf_input [[$output getNet] getITerms] {
      if {[$leaf_input isOutputSignal]} {
        continue
      }
      set leaf_output [[$leaf_input getInst] findITerm Y]
      if {$leaf_output eq "NULL"} {
        continue
      }
      foreach sink [[$leaf_output getNet] getITerms] {
        if {![$sink isOutputSignal]} {
          lappend tap_pins [get_pins [[$sink getInst] getName]/[[$sink getMTerm] getName]]
        }
      }
    }
  }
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
set target [mean_arrival $tap_pins]
set leaf_pins [get_pins -of_objects [get_nets clock_leaf_decisions_net] -filter "direction == input"]
set leaf_cell [get_cells clock_leaf_decisions]
set best ""
set best_error ""
foreach size $::env(CLOCK_LEAF_SIZES) {
  replace_cell $leaf_cell [lindex [get_lib_cells */$size] 0]
  estimate_parasitics -global_routing
  set mean [mean_arrival $leaf_pins]
  set slew [worst_slew $leaf_pins]
  utl::info FLW 979 [format "Leaf %s: mean arrival %.1f ps against %.1f ps, slew %.1f ps" $size $mean $target $slew]
  if {$slew <= $::env(CLOCK_LEAF_SLEW) && ($best eq "" || abs($mean - $target) < $best_error)} {
    set best $size
    set best_error [expr {abs($mean - $target)}]
  }
}
if {$best eq ""} {
  error "decisions: no leaf size keeps the clock slew within $::env(CLOCK_LEAF_SLEW) ps"
}
replace_cell $leaf_cell [lindex [get_lib_cells */$best] 0]
utl::info FLW 980 [format "Leaf %s chosen, %.1f ps from the tap's mean arrival of %.1f ps over %d registers" \
  $best $best_error $target [llength $tap_pins]]

# The gate's enable comes from dec_ready, whose budget leaves the block 362 ps
# at SS, and the gate takes its clock at the tap, about 90 ps before the
# registers, with 56 ps of setup. The new cells on that path (the copied
# logic and the isolation buffer) are made SLVT, which keeps their outlines
# and pins.
set faster {}
set stack [list [[$clock_gate findITerm ENA] getNet]]
while {[llength $stack] > 0} {
  set net [lindex $stack end]
  set stack [lrange $stack 0 end-1]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isOutputSignal] || [lsearch -exact $new_insts $inst] < 0 || [lsearch -exact $faster $inst] >= 0} {
      continue
    }
    lappend faster $inst
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend stack [$input getNet]
      }
    }
  }
}
foreach inst $faster {
  set name [[$inst getMaster] getName]
  set twin [$db findMaster [regsub {_ASAP7_75t_(L|R)$} $name _ASAP7_75t_SL]]
  if {$twin ne "NULL" && $twin ne [$inst getMaster]} {
    $inst swapMaster $twin
    puts $report "slvt\t[$inst getName]\t$name"
    utl::info FLW 983 "Cell [$inst getName] from $name to [$twin getName] on the gate's enable"
  }
}

orfs_write_db $::env(RESULTS_DIR)/decisions_global_route.odb

# Detailed routing with the flow's arguments, as the flow's ECO rounds run
# it. Release 1.1's scripts stay frozen, so their lines are repeated here.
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
orfs_write_db $::env(RESULTS_DIR)/decisions_detailed_route.odb

# Fillers, as the flow places them after routing. Each filler that the placer
# puts where one stood in the start database takes that one's name again, so
# only the gaps around the new and removed cells get new fillers.
set standing [dict create]
foreach filler $fillers {
  lassign $filler name master x y orient
  dict set standing [join [list $x $y $master] ,] $name
}
filler_placement $::env(FILL_CELLS)
set fillers {}
set index 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    $inst rename "decisions_fill_[incr index]"
    lappend fillers $inst
  }
}
set renamed 0
foreach inst $fillers {
  set key [join [list {*}[$inst getLocation] [[$inst getMaster] getName]] ,]
  if {[dict exists $standing $key]} {
    $inst rename [dict get $standing $key]
    dict unset standing $key
    incr renamed
  } else {
    puts $report "filler_added\t[$inst getName]"
  }
}
foreach name [dict values $standing] {
  puts $report "filler_removed\t$name"
}
utl::info FLW 981 "[llength $fillers] fillers, $renamed of them where one stood before"
close $report
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
