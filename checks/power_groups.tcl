# Power of bothwell_md by group at TT, on sign-off's workload activity
package require json

proc fail {message} {
  puts "FAIL power: $message"
  exit 1
}

proc add {first second} {
  set sums {}
  foreach a $first b $second {
    lappend sums [expr {$a + $b}]
  }
  return $sums
}

# Inputs
set database $::env(POWER_ODB)
set spef $::env(POWER_SPEF)
set activity_file $::env(POWER_ACTIVITY)
set signoff_report $::env(POWER_REPORT)
set limits_file $::env(POWER_LIMITS)
set sdc_files $::env(POWER_SDC)
set tolerance $::env(POWER_TOLERANCE)
set max_unannotated $::env(POWER_MAX_UNANNOTATED)
foreach file [list $database $spef $activity_file $signoff_report $limits_file {*}$sdc_files] {
  if {![file isfile $file]} {
    fail "missing input $file"
  }
}
if {$sdc_files eq ""} {
  fail "no constraint files"
}

# Sign-off's figures for the same run. Its power item names the workload,
# mode and corner, and ours must be the same.
set file [open $signoff_report]
set report [json::json2dict [read $file]]
close $file
set signoff {}
foreach figure {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
                sequential_power_mw combinational_power_mw macro_power_mw} {
  if {![dict exists $report figures $figure]} {
    fail "$signoff_report has no figure $figure"
  }
  dict set signoff $figure [dict get $report figures $figure]
}
set workload ""
if {[dict exists $report checks power items]} {
  foreach item [dict get $report checks power items] {
    if {[dict get $item name] eq "total"} {
      regexp {on the run (\S+), mode (\S+), corner (\S+)$} [dict get $item text] -> workload signoff_mode signoff_corner
    }
  }
}
if {$workload eq ""} {
  fail "$signoff_report has no power total item that names its run, mode and corner"
}
if {$signoff_mode ne "func" || $signoff_corner ne "TT"} {
  fail "sign-off's power ran mode $signoff_mode at $signoff_corner, this check mode func at TT"
}

# Fixed power per SRAM instance. Sign-off adds the specification's IR figures
# from the limits' [power] table to every macro, on top of its Liberty power.
set file [open $limits_file]
set limits [read $file]
close $file
if {![regexp {\n\[power\]\n(.*?)(?:\n\[|$)} $limits -> power_table]
    || ![regexp {(?:^|\n)macro_mw\s*=\s*\{([^\}]*)\}} $power_table -> entries]} {
  fail "$limits_file has no \[power\] macro_mw table"
}
set macro_mw {}
foreach entry [split $entries ,] {
  if {![regexp {^\s*(\w+)\s*=\s*([0-9.]+)\s*$} $entry -> master milliwatts]} {
    fail "$limits_file: unparsed macro_mw entry '$entry'"
  }
  dict set macro_mw $master $milliwatts
}

# Workload activity: one line per pin or port with transitions per second and
# duty, then sign-off's own loop that applies them, which we skip and do
# ourselves below. Any other line stops the check.
set activity [dict create]
set file [open $activity_file]
set number 0
set depth 0
while {[gets $file line] >= 0} {
  incr number
  if {$depth > 0 || [string match "foreach *" $line]} {
    incr depth [expr {[regexp -all "\{" $line] - [regexp -all "\}" $line]}]
    continue
  }
  if {[regexp {^set "::so::activity\((.+)\)" \{(\S+) (\S+)\}$} $line -> raw density duty]
      && [string is double -strict $density] && [string is double -strict $duty]} {
    dict set activity [subst -nocommands -novariables $raw] [list $density $duty]
  } elseif {[string trim $line] ne "" && ![string match "#*" $line]} {
    fail "$activity_file line $number unparsed: [string range $line 0 100]"
  }
}
close $file
if {$depth != 0} {
  fail "$activity_file ends inside a block"
}
if {[dict size $activity] == 0} {
  fail "$activity_file holds no activity"
}

# TT Liberty of the three flavours, then the SRAMs. The cells' library comes
# first because it sets the units (ps, fF) that the constraints use.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {RVT LVT SLVT} {
  foreach name [list AO_${vt}_TT_nldm_211120.lib.gz INVBUF_${vt}_TT_nldm_220122.lib.gz \
                  OA_${vt}_TT_nldm_211120.lib.gz SEQ_${vt}_TT_nldm_220123.lib \
                  SIMPLE_${vt}_TT_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib

# Layout and parasitics
read_db $database
set divider [lindex [exec grep -m1 DIVIDER $spef] 1]
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Functional constraints with the tree's propagated clocks. The port
# constraints ask for clock arrivals before the loads are set, and the timer
# then keeps the reduced net models, so the parasitics are read again.
set ::clock_tree_built 1
foreach sdc $sdc_files {
  source $sdc
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_path_divider $divider
read_spef $spef
sta::set_path_divider /

# Every loaded net must carry parasitics. Unread ports, the tree's dummy
# loads and dangling buffers drive no load and have none.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [split [string trim [sta::redirect_string_end]] \n]
if {![regexp {^Found (\d+) unannotated drivers\.$} [lindex $annotation 0] -> unannotated_drivers]
    || ![regexp {^Found (\d+) partially unannotated drivers\.$} [lindex $annotation $unannotated_drivers+1] -> partial]
    || [llength $annotation] != $unannotated_drivers + $partial + 2} {
  fail "unparsed parasitic annotation report: [lrange $annotation 0 2]"
}
if {$partial > 0} {
  fail "$partial drivers have partial parasitics in [file tail $spef]"
}
set unloaded 0
foreach name [lrange $annotation 1 $unannotated_drivers] {
  set name [string trim $name]
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [$pin net]
  if {$net ne "NULL" && ([get_pins -quiet -of_objects $net -filter "direction == input"] ne ""
                         || [get_ports -quiet -of_objects $net -filter "direction == output"] ne "")} {
    fail "$name drives a load and has no parasitics in [file tail $spef]"
  }
  incr unloaded
}

# Instances without Liberty would drop out of the totals unseen. Taps,
# fillers and decaps have no signal pins and no Liberty view.
set physical 0
foreach inst [sta::network_leaf_instances] {
  if {[$inst liberty_cell] eq "NULL"} {
    foreach pin [get_pins -quiet -of_objects $inst] {
      if {![$pin is_pwr_gnd] && [$pin net] ne "NULL"} {
        fail "[get_full_name $inst] ([get_property $inst ref_name]) has no Liberty view"
      }
    }
    incr physical
  }
}

# Apply the activity. Its names join the hierarchy with dots and carry no
# escapes, and its densities are per second.
set applied 0
set from_workload [dict create]
foreach pin [get_pins -hierarchical *] {
  set name [string map {\\ {} / .} [get_full_name $pin]]
  if {[dict exists $activity $name]} {
    sta::set_power_pin_activity $pin {*}[dict get $activity $name]
    dict set from_workload [get_full_name $pin] 1
    incr applied
  }
}
foreach port [get_ports *] {
  set name [string map {\\ {} / .} [get_full_name $port]]
  if {[dict exists $activity $name]} {
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
    dict set from_workload [get_full_name $port] 1
    incr applied
  }
}

# The workload must run each clock at the constraints' period within 1%
set clock_notes {}
foreach clock [all_clocks] {
  set name [get_property $clock name]
  set period [sta::time_ui_sta [get_property $clock period]]
  if {![dict exists $activity $name]} {
    fail "the workload gives the clock port $name no activity"
  }
  set density [lindex [dict get $activity $name] 0]
  set workload_period [expr {2.0 / $density}]
  if {abs($workload_period / $period - 1.0) > 0.01} {
    fail [format "the workload runs %s at %.4f ns, the constraints at %.4f ns" $name \
      [expr {$workload_period * 1e9}] [expr {$period * 1e9}]]
  }
  lappend clock_notes [format "%s %.4f ns (workload %.4f ns)" $name [expr {$period * 1e9}] \
    [expr {$workload_period * 1e9}]]
}

# Nets: each is counted at its driver, a leaf output pin or an input port.
# The timer's activity there says where the power figure got it from.
set nets 0
set clock_nets 0
set missing {}
set missing_clock {}
set origins [dict create]
set unknown_drivers [dict create]
set drivers [get_pins -hierarchical * -filter "direction == output"]
foreach port [get_ports *] {
  if {[get_property $port direction] eq "input"} {
    lappend drivers [sta::get_port_pin $port]
  }
}
foreach pin $drivers {
  if {[$pin is_pwr_gnd] || ([$pin is_top_level_port] == 0 && [$pin net] eq "NULL")} {
    continue
  }
  incr nets
  set name [get_full_name $pin]
  set origin [lindex [get_property $pin activity] 2]
  dict incr origins $origin
  set in_clock [sta::is_clock $pin]
  if {$in_clock} {
    incr clock_nets
  }
  if {![dict exists $from_workload $name]} {
    lappend missing $name
    if {$in_clock} {
      lappend missing_clock $name
    }
  }
  if {$origin eq "unknown"} {
    set key "[get_property [$pin instance] ref_name]/[get_property $pin lib_pin_name]"
    regsub {\[\d+\]$} $key {[*]} key
    dict incr unknown_drivers $key
  }
}
set unknown [expr {[dict exists $origins unknown] ? [dict get $origins unknown] : 0}]

# Groups. The timer's Clock group holds every instance whose outputs all lie
# in the clock network, so tree buffers and clock gates both, and it is
# tested before the register group. We split it by cell kind.
set groups {clock_buffer clock_load clock_gate register combinational sram}
foreach group $groups {
  dict set power $group {0.0 0.0 0.0 0.0}
  dict set count $group 0
}
set gate_masters [dict create]
set sram_masters [dict create]
set registers [dict create]
foreach inst [all_registers -cells] {
  dict set registers [get_full_name $inst] 1
}
set scene [sta::cmd_scene]
foreach inst [sta::network_leaf_instances] {
  set cell [$inst liberty_cell]
  if {$cell eq "NULL"} {
    continue
  }
  set outputs 0
  set clocked 0
  set connected 0
  foreach pin [get_pins -of_objects $inst -filter "direction == output"] {
    incr outputs
    incr clocked [sta::is_clock $pin]
    incr connected [expr {[$pin net] ne "NULL"}]
  }
  set master [get_property $inst ref_name]
  if {[get_property $cell is_memory]} {
    set group sram
  } elseif {$outputs > 0 && $clocked == $outputs} {
    if {![get_property $cell is_buffer] && ![get_property $cell is_inverter]} {
      set group clock_gate
      dict incr gate_masters $master
    } elseif {$connected == 0} {
      set group clock_load
    } else {
      set group clock_buffer
    }
  } elseif {[dict exists $registers [get_full_name $inst]]} {
    set group register
  } else {
    set group combinational
  }
  dict set power $group [add [dict get $power $group] [sta::instance_power $inst $scene]]
  dict incr count $group
  if {$group eq "sram"} {
    if {![dict exists $macro_mw $master]} {
      fail "no fixed power for SRAM $master in $limits_file"
    }
    dict incr sram_masters $master
  }
}

# The timer's own groups, to hold ours against. It sums in single
# precision, so they agree to about a millionth.
sta::redirect_string_begin
report_power -format json -digits 8
set timer [json::json2dict [sta::redirect_string_end]]
set pairs {Clock {clock_buffer clock_load clock_gate} Sequential register Combinational combinational Macro sram}
foreach {timer_group ours} $pairs {
  set total 0.0
  foreach group $ours {
    set total [expr {$total + [lindex [dict get $power $group] 3]}]
  }
  set reference [dict get $timer $timer_group total]
  if {abs($total - $reference) > 1e-5 * $reference} {
    fail [format "group %s is %.6f mW, the timer's %s %.6f mW" $ours [expr {$total * 1e3}] \
      $timer_group [expr {$reference * 1e3}]]
  }
}
if {[dict get $timer Pad total] != 0.0} {
  fail "the timer reports pad power"
}

# Table in mW
set fixed 0.0
set fixed_terms {}
dict for {master instances} $sram_masters {
  set fixed [expr {$fixed + $instances * [dict get $macro_mw $master]}]
  lappend fixed_terms "$instances x [dict get $macro_mw $master] mW ($master)"
}
set rows {
  "clock network" {clock_buffer clock_load clock_gate}
  "  tree buffers and inverters" clock_buffer
  "  dummy loads" clock_load
  "  clock gates" clock_gate
  "registers" register
  "combinational logic" combinational
  "SRAMs, Liberty" sram
}
set lines {}
lappend lines "bothwell_md power by group at TT, mode func, on sign-off's workload $workload"
lappend lines "layout     $database"
lappend lines "parasitics $spef"
lappend lines "activity   $activity_file"
lappend lines "clocks     [join $clock_notes {, }]"
lappend lines ""
lappend lines [format "%-30s %9s %9s %9s %9s %9s" "group (mW)" instances internal switching leakage total]
set totals {0.0 0.0 0.0 0.0}
foreach {label members} $rows {
  set sums {0.0 0.0 0.0 0.0}
  set instances 0
  foreach group $members {
    set sums [add $sums [dict get $power $group]]
    incr instances [dict get $count $group]
  }
  if {![string match " *" $label]} {
    set totals [add $totals $sums]
  }
  dict set figures $label [lindex $sums 3]
  lassign $sums internal switching leakage total
  lappend lines [format "%-30s %9d %9.3f %9.3f %9.3f %9.3f" $label $instances [expr {$internal * 1e3}] \
    [expr {$switching * 1e3}] [expr {$leakage * 1e3}] [expr {$total * 1e3}]]
}
lappend lines [format "%-30s %9d %9s %9s %9s %9.3f" "SRAMs, fixed per instance" [dict get $count sram] - - - $fixed]
lassign $totals internal switching leakage total
set total_mw [expr {$total * 1e3 + $fixed}]
lappend lines [format "%-30s %9s %9.3f %9.3f %9.3f %9.3f" total "" [expr {$internal * 1e3}] \
  [expr {$switching * 1e3}] [expr {$leakage * 1e3}] $total_mw]
lappend lines ""

# How the groups are formed
set gate_terms {}
dict for {master instances} $gate_masters {
  lappend gate_terms "$instances $master"
}
lappend lines "The clock network row is the timer's Clock group (their sums agree): every instance whose"
lappend lines "  outputs all lie in the clock network. That takes in the clock gates ([join $gate_terms {, }])"
lappend lines "  and the tree's dummy loads, inverters whose output is open. A clock net's switching power"
lappend lines "  is counted at its driver and lies in this row, except for the clk port's own net, which is"
lappend lines "  driven from outside and counted in no group. The flops' clock pin internal power is in"
lappend lines "  registers, the SRAMs' in SRAMs. Registers, combinational logic and SRAMs, Liberty are the"
lappend lines "  timer's Sequential, Combinational and Macro groups."
lappend lines "SRAMs, fixed per instance: [join $fixed_terms { + }], from the \[power\] table of"
lappend lines "  [file tail $limits_file]. Sign-off adds it to every SRAM on top of Liberty power."
lappend lines "$physical instances without Liberty (taps, fillers, decaps) have no connected signal pin,"
lappend lines "  and $unloaded drivers without parasitics (unread ports, dummy loads, dangling buffers) drive no load."
lappend lines ""

# Activity coverage
set origin_terms {}
dict for {origin number} $origins {
  lappend origin_terms "$number $origin"
}
lappend lines "activity: [dict size $activity] entries, $applied applied to pins and ports,\
  [expr {[dict size $activity] - $applied}] names not in the layout"
lappend lines "nets: $nets, $clock_nets of them in the clock network; [llength $missing] get no workload activity,\
  [llength $missing_clock] of them in the clock network"
lappend lines "  activity that the timer used at the drivers: [join $origin_terms {, }]"
lappend lines "  ('clock' is 2 transitions per constraint period, which the timer puts on the ungated tree"
lappend lines "  in place of the workload's)"
if {$unknown > 0} {
  set unknown_terms {}
  dict for {key number} $unknown_drivers {
    lappend unknown_terms "$number $key"
  }
  lappend lines "  no activity in the timer: [join $unknown_terms {, }]"
  lappend lines "  (the kit's SRAM views time rd_out as a rising_edge arc from clk with no sequential model,"
  lappend lines "  and the timer then drops the workload's activity on those nets, loads included)"
}
lappend lines ""

# Against sign-off
set ours [list \
  total $total_mw \
  internal [expr {$internal * 1e3}] \
  switching [expr {$switching * 1e3}] \
  leakage [expr {$leakage * 1e3}] \
  "clock network" [expr {[dict get $figures "clock network"] * 1e3}] \
  registers [expr {[dict get $figures registers] * 1e3}] \
  "combinational logic" [expr {[dict get $figures "combinational logic"] * 1e3}] \
  "SRAMs with fixed power" [expr {[dict get $figures "SRAMs, Liberty"] * 1e3 + $fixed}]]
set names {power_mw internal_power_mw switching_power_mw leakage_power_mw clock_power_mw
           sequential_power_mw combinational_power_mw macro_power_mw}
lappend lines [format "%-30s %9s %9s %9s" "against sign-off (mW)" ours sign-off difference]
foreach {label value} $ours figure $names {
  set reference [dict get $signoff $figure]
  lappend lines [format "%-30s %9.3f %9.3f %+8.2f%%" $label $value $reference [expr {($value / $reference - 1.0) * 100}]]
}

# Verdict
set misses {}
set deviation [expr {($total_mw / [dict get $signoff power_mw] - 1.0) * 100}]
if {abs($deviation) > $tolerance} {
  lappend misses [format "total %.2f mW is %+.2f%% from sign-off's %.2f mW (limit %s%%)" $total_mw $deviation \
    [dict get $signoff power_mw] $tolerance]
}
set share [expr {100.0 * [llength $missing] / $nets}]
if {$share > $max_unannotated} {
  lappend misses [format "%.1f%% of the nets get no workload activity (limit %s%%), for example %s" $share \
    $max_unannotated [lrange $missing 0 2]]
}
if {$missing_clock ne ""} {
  lappend misses "[llength $missing_clock] clock nets get no workload activity, for example [lrange $missing_clock 0 2]"
}
set unknown_share [expr {100.0 * $unknown / $nets}]
if {$unknown_share > $max_unannotated} {
  lappend misses [format "the timer has no activity on %.1f%% of the nets (limit %s%%)" $unknown_share $max_unannotated]
}
foreach miss $misses {
  lappend lines "FAIL power: $miss"
}
if {$misses eq ""} {
  lappend lines [format "PASS power: total %.2f mW, %+.2f%% from sign-off's %.2f mW (limit %s%%),\
    %d of %d nets without workload activity" $total_mw $deviation [dict get $signoff power_mw] $tolerance \
    [llength $missing] $nets]
}

set text [join $lines \n]
puts $text
set file [open $::env(POWER_OUT) w]
puts $file $text
close $file
if {$misses ne ""} {
  exit 1
}
