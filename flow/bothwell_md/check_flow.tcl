# Flow checks on the globally placed bothwell_md: every endpoint constrained,
# every supply pin on the grid
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_3_place_gp.odb 2_floorplan.sdc

set failed 0

# Unconstrained endpoints, ports without delays, loops and the like
set setup_report $::env(REPORTS_DIR)/check_setup.txt
check_setup -verbose > $setup_report
set findings [string trim [read [set file [open $setup_report]]]]
close $file
if {$findings ne ""} {
  puts "FAIL flow: check_setup\n$findings"
  incr failed
} else {
  puts "PASS flow: check_setup is clean"
}

# Supply connections of every instance and of the grid
set block [ord::get_db_block]
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open
    }
  }
}
if {$open > 0} {
  puts "FAIL flow: $open supply pins unconnected"
  incr failed
} else {
  puts "PASS flow: every supply pin connected"
}
# Cells are not yet on their rows after global placement, so the grid is
# checked by itself, from the pins down to the rails and the SRAMs
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -floorplanning} message]} {
    puts "FAIL flow: $net grid: $message"
    incr failed
  } else {
    puts "PASS flow: $net grid connected"
  }
}

if {$failed} {
  error "$failed flow checks failed"
}
