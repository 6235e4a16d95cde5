# ECO on the routed block: clock branches levelled, slew, setup and hold
# repaired with extracted parasitics, then incremental routing. Reads the
# base run's 6_final.odb and writes the ECO run's 6_1_fill.odb, from which the
# flow's final report and GDS follow.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 6_final.odb 6_final.sdc
source [file join [file dirname [info script]] clock_procs.tcl]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics of the routed wires at both corners; the kit has one rule set
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(ECO_RESULTS)/6_0_eco_in.spef
write_spef $spef
foreach corner {slow fast} {
  read_spef -corner $corner $spef
}
report_worst_slack -max
report_worst_slack -min

# State before the edits, to find the nets whose wires must go
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
set pins_before [dict create]
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [llength [$net getITerms]]
  }
}

remove_fillers
global_route -start_incremental

# Gated branches whose registers the routed tree puts early against the free
# tree get buffers ahead of their clock gate, about 22 ps at SS each. The
# tree step levelled them with placement estimates only.
set gates {}
set gated_pins {}
foreach gate [$block getInsts] {
  if {[string match ICG* [[$gate getMaster] getName]] && [ungated_leaf [[$gate findITerm CLK] getNet] clk]} {
    lappend gates $gate
    foreach pin [gated_sinks $gate] {
      dict set gated_pins [get_full_name $pin] 1
    }
  }
}
set free {}
foreach pin [get_pins -hierarchical */CLK] {
  set name [get_full_name $pin]
  if {[dict exists $gated_pins $name] || [string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
    continue
  }
  if {"clk" in [get_property [get_property $pin clocks] name]} {
    lappend free $pin
  }
}
set target [register_arrival $free]
set gate_buffer [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set added 0
foreach gate $gates {
  set arrival [register_arrival [gated_sinks $gate]]
  if {$arrival eq "" || $arrival > $target - 12.0} {
    continue
  }
  set count [expr {max(1, round(($target - $arrival) / 22.0))}]
  for {set index 1} {$index <= $count} {incr index} {
    delay_ahead $block $gate_buffer [$gate findITerm CLK] "[$gate getName]_eco_delay$index"
    incr added
  }
  utl::info FLW 961 [format "%s: registers at %.1f ps against %.1f ps, %d buffers ahead" [$gate getName] $arrival $target $count]
}
utl::info FLW 962 "Clock levelling added $added buffers"
detailed_placement

# Slew, setup, then hold
repair_design -verbose
repair_timing -setup -setup_margin 5 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

# Nets whose pins changed, moved or resized lose their wires
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr changed
    }
  }
}
foreach net [$block getNets] {
  set name [$net getName]
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  if {![dict exists $pins_before $name] || [dict get $pins_before $name] != [llength [$net getITerms]]} {
    odb::dbWire_destroy [$net getWire]
    incr changed
  }
}
utl::info FLW 963 "Wires removed from $changed changed nets"
global_route -end_incremental

detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 30 -verbose 1
filler_placement $::env(FILL_CELLS)
check_placement
global_connect

write_db $::env(ECO_RESULTS)/6_1_fill.odb
write_sdc -no_timestamp $::env(ECO_RESULTS)/6_1_fill.sdc
