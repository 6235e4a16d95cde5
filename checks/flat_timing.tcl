# Flat timing of bothwell_array: the array netlist with every instance's
# routed netlist and parasitics, one mode and corner a session (sta)

source [file dirname [info script]]/../flow/views/corner_libs.tcl
source [file dirname [info script]]/../flow/views/annotation.tcl
source [file dirname [info script]]/../flow/views/sdc_statements.tcl

file delete -force $::env(FLAT_REPORT)
set corner $::env(FLAT_CORNER)
set mode $::env(FLAT_MODE)
read_corner_libs $corner
read_verilog $::env(FLAT_BLOCK_VERILOG)
read_verilog $::env(FLAT_ARRAY_VERILOG)
link_design bothwell_array

# Parasitics, one SPEF for each instance and the array's own when it exists
set instances {}
foreach entry $::env(FLAT_SPEF) {
  lassign [split $entry =] instance spef
  if {![file exists $spef]} {
    error "missing SPEF $spef for $instance"
  }
  read_spef -path $instance $spef
  lappend instances $instance
}
foreach instance [get_cells u_stripe*] {
  if {[get_full_name $instance] ni $instances} {
    puts "no SPEF for [get_full_name $instance]"
  }
}
set array_spef $::env(FLAT_ARRAY_SPEF)
if {$array_spef ne ""} {
  read_spef $array_spef
}

# Port budgets count from the mean arrival at the registers, which needs the
# parasitics first. The array's own SPEF is read again after the loads.
set ::clock_tree_built 1
foreach sdc $::env(FLAT_SDC) {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
if {$array_spef ne ""} {
  read_spef $array_spef
}

# The array's constraints time each instance by its view, which already holds
# the block's crossing exceptions and SRAM derate. Flat, they come from here.
# A crossing statement that names ports applies at the array's ports, which
# carry the same reset names; the others apply inside each instance.
set statements [sdc_statements $::env(FLAT_BLOCK_SDC)]
foreach instance [get_cells u_stripe*] {
  current_instance [get_full_name $instance]
  foreach statement $statements {
    if {![names_ports $statement]} {
      uplevel #0 $statement
    }
  }
  current_instance
}
foreach statement $statements {
  if {[names_ports $statement]} {
    uplevel #0 $statement
  }
}
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram_256x128 */fakeram7_256x32}]

# Added constraints, if any
if {[info exists ::env(FLAT_EXTRA_SDC)]} {
  foreach sdc $::env(FLAT_EXTRA_SDC) {
    read_sdc $sdc
  }
}

# Every loaded driver inside the instances must have all its parasitics.
# Without the array's SPEF the array's own nets have none. sta keeps each
# SPEF's part of a net that crosses an instance's edge apart, so such a net is
# timed with the part on its driver's side only; only a load missing on that
# side counts.
proc level {name} {
  return [expr {[regexp {^(u_stripe\d+)/} $name -> instance] ? $instance : "array"}]
}
lassign [unannotated_drivers] missing partial
set inside 0
set outside 0
foreach name $missing {
  if {[level $name] eq "array"} {
    incr outside
  } else {
    incr inside
  }
}
set crossing 0
set within 0
dict for {driver loads} $partial {
  set same 0
  foreach load $loads {
    if {[level $load] eq [level $driver]} {
      set same 1
    }
  }
  if {$same} {
    incr within
  } else {
    incr crossing
  }
}

set setup [sta::worst_slack -max]
set setup_total [sta::total_negative_slack -max]
set hold [sta::worst_slack -min]
set hold_total [sta::total_negative_slack -min]

# Setup is judged at SS, hold at SS and FF
set verdict PASS
set reasons {}
if {$inside > 0} {
  lappend reasons "$inside drivers inside the instances without parasitics"
}
if {$within > 0} {
  lappend reasons "$within drivers with loads on their own side without parasitics"
}
if {$array_spef ne "" && $outside > 0} {
  lappend reasons "$outside array drivers without parasitics"
}
if {$corner eq "SS" && $setup < 0} {
  lappend reasons "setup"
}
if {$corner in {SS FF} && $hold < 0} {
  lappend reasons "hold"
}
if {[llength $reasons]} {
  set verdict "FAIL ([join $reasons {, }])"
}

set report [open $::env(FLAT_REPORT).part w]
puts $report [format "%-5s %-2s  setup WNS %8.1f TNS %10.1f  hold WNS %8.1f TNS %10.1f  %s" \
  $mode $corner $setup $setup_total $hold $hold_total $verdict]
foreach side {max min} check {setup hold} {
  set path [lindex [find_timing_paths -path_delay $side -sort_by_slack -group_path_count 1 -endpoint_path_count 1] 0]
  if {$path ne ""} {
    puts $report [format "  worst %s %.1f: %s -> %s" $check [sta::time_sta_ui [$path slack]] \
      [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]]
  }
}
puts $report "  note: $crossing nets across an instance's edge timed with the wire on their driver's side only"
if {$array_spef eq ""} {
  puts $report "  note: no array SPEF, so $outside array drivers are timed without wires"
}
close $report

report_checks -path_delay max -format full_clock_expanded -digits 1 > $::env(FLAT_REPORT).paths
report_checks -path_delay min -format full_clock_expanded -digits 1 >> $::env(FLAT_REPORT).paths
file rename -force $::env(FLAT_REPORT).part $::env(FLAT_REPORT)
