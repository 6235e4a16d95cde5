# Setup and hold of a placed bothwell_md, judged at the slow corner
source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(TIMING_ODB) 2_floorplan.sdc
estimate_parasitics -placement

set report [open $::env(TIMING_REPORT) w]
puts $report "# [file tail $::env(TIMING_ODB)], placement parasitics"

# Worst and total negative slack by corner
foreach corner {slow fast} {
  set setup [sta::worst_slack -corner $corner -max]
  set hold [sta::worst_slack -corner $corner -min]
  set tns [sta::total_negative_slack -corner $corner -max]
  puts $report [format "%-5s setup WNS %8.1f ps  TNS %10.1f ps  hold WNS %8.1f ps" $corner $setup $tns $hold]
}
set failing [llength [find_timing_paths -path_delay max -corner slow -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]
puts $report "slow  setup endpoints below zero: $failing"

# Vt mix of the standard cells
set counts [dict create L 0 R 0 SL 0]
set total 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [[$inst getMaster] getName] -> vt]} {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      continue
    }
    dict incr counts $vt
    incr total
  }
}
puts $report [format "cells %d: LVT %.1f%%, RVT %.1f%%, SLVT %.1f%%" $total \
  [expr {100.0 * [dict get $counts L] / $total}] [expr {100.0 * [dict get $counts R] / $total}] \
  [expr {100.0 * [dict get $counts SL] / $total}]]

# Worst setup paths at the slow corner, one per endpoint
puts $report "\nslack      start -> end  (cell stages, data delay ps)"
foreach path [find_timing_paths -path_delay max -corner slow -group_path_count 30 -endpoint_path_count 1 -sort_by_slack] {
  set stages 0
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[$pin is_top_level_port] || [get_property $pin direction] ne "output"} {
      continue
    }
    if {![regexp {^(BUF|HB)} [[[$pin instance] cell] name]]} {
      incr stages
    }
  }
  puts $report [format "%8.1f  %s -> %s  (%d, %.1f)" [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]] \
    $stages [expr {[get_property [lindex [get_property $path points] end] arrival] - [get_property [lindex [get_property $path points] 0] arrival]}]]
}
close $report

# Full listing of the worst path
report_checks -path_delay max -corner slow -fields {slew cap fanout} -digits 1 > $::env(TIMING_REPORT).path
