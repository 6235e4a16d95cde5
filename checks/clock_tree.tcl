# Clock insertion delay and skew over every clk sink, at the slow corner
set database $::env(CLOCK_DB)
set clock_name clk

# An empty insertion limit or aim leaves insertion reported only
set max_insertion $::env(CLOCK_MAX_INSERTION)
set max_skew $::env(CLOCK_MAX_SKEW)
set aim_insertion $::env(CLOCK_AIM_INSERTION)
set aim_skew $::env(CLOCK_AIM_SKEW)

# SS Liberty of the three flavours and the SRAMs, as the flow's slow corner.
# The kit's libraries time some arcs from output pins, which STA-1212 notes
# and ignores.
suppress_message STA 1212
set platform $::env(FLOW_HOME)/platforms/asap7
foreach vt {LVT RVT SLVT} {
  foreach name [list AO_${vt}_SS_nldm_211120.lib.gz INVBUF_${vt}_SS_nldm_220122.lib.gz \
                  OA_${vt}_SS_nldm_211120.lib.gz SEQ_${vt}_SS_nldm_220123.lib \
                  SIMPLE_${vt}_SS_nldm_211120.lib.gz] {
    read_liberty $platform/lib/NLDM/asap7sc7p5t_$name
  }
}
read_liberty $platform/lib/NLDM/fakeram_256x128.lib
read_liberty $platform/lib/NLDM/fakeram7_256x32.lib
foreach lib $::env(CLOCK_LIBS) {
  read_liberty $lib
}

# Layout
if {[file extension $database] eq ".def"} {
  read_lef $platform/lef/asap7_tech_1x_201209.lef
  foreach vt {L R SL} {
    read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
  }
  read_lef $platform/lef/fakeram_256x128.lef
  read_lef $platform/lef/fakeram7_256x32.lef
  read_def $database
} else {
  read_db $database
}

# Clocks of the mode, propagated. No derates are read, so the figures are
# the nominal slow-corner arrivals, not the OCV-stretched ones.
read_sdc $::env(CLOCK_SDC)
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [get_ports $clock_name]
set_propagated_clock [all_clocks]

# Parasitics
source $platform/setRC.tcl
set spef $::env(CLOCK_SPEF)
if {$spef ne ""} {
  # The SPEF's divider, as sign-off reads it: instance names under kept
  # modules hold slashes of their own
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "SPEF [file tail $spef]"
} elseif {[grt::have_routes]} {
  estimate_parasitics -global_routing
  set parasitics "global route estimate"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# Every macro needs its Liberty view, or STA crashes on its pins
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] isBlock] && [get_lib_cells -quiet */[[$inst getMaster] getName]] eq ""} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no Liberty view"
  }
}

# Hardened blocks whose own sinks are not in this database
set block_master ""
if {$::env(CLOCK_BLOCK_FIGURES) ne ""} {
  set file [open $::env(CLOCK_BLOCK_FIGURES)]
  set block_figures [read $file]
  close $file
  set block_master [dict get $block_figures design]
}

# Pin properties read arrivals but do not build the timing graph, and the
# global route estimate leaves it unbuilt, so the search runs here first
sta::find_timing

# The port's own arrival holds the driving cell, which is not insertion
set origin [get_property [sta::get_port_pin [get_ports $clock_name]] arrival_max_rise]

# Sinks: every clock pin of a flop or SRAM that clk reaches. A clock gate's
# clock pin is a point inside the tree, not a sink: the tree goes on through
# the gate to its registers, so it is reported but not counted.
set sinks {}
set gates {}
set counts [dict create flop 0 gate 0 sram 0]
set unclocked {}
foreach pin [get_pins -hierarchical * -filter "is_clock"] {
  set clocks [get_property [get_property $pin clocks] name]
  if {$clocks eq ""} {
    lappend unclocked [get_full_name $pin]
  }
  if {$clock_name ni $clocks} {
    continue
  }
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {$master eq $block_master} {
    continue
  }
  if {[string match ICG* $master]} {
    set kind gate
  } elseif {[string match fakeram* $master]} {
    set kind sram
  } else {
    set kind flop
  }
  dict incr counts $kind
  set entry [list [expr {[get_property $pin arrival_max_rise] - $origin}] [get_full_name $pin] $kind]
  if {$kind eq "gate"} {
    lappend gates $entry
  } else {
    lappend sinks $entry
  }
}
set sink_count [llength $sinks]
set sum 0.0
foreach sink $sinks {
  set sum [expr {$sum + [lindex $sink 0]}]
}

# A hardened block stands for its own sinks: the trunk's arrival at its clk
# pin plus the insertion that the block's own run measured
set trunk {}
if {$block_master ne ""} {
  foreach inst [get_cells -hierarchical * -filter "ref_name == $block_master"] {
    set name [get_full_name $inst]
    set arrival [expr {[get_property [get_pins $name/$clock_name] arrival_max_rise] - $origin}]
    lappend trunk [list $arrival $name/$clock_name]
    lappend sinks [list [expr {$arrival + [dict get $block_figures max]}] "$name, its latest sink" block]
    lappend sinks [list [expr {$arrival + [dict get $block_figures min]}] "$name, its earliest sink" block]
    set sum [expr {$sum + ($arrival + [dict get $block_figures mean]) * [dict get $block_figures sinks]}]
    incr sink_count [dict get $block_figures sinks]
  }
  if {$trunk eq ""} {
    error "no instance of $block_master in $database"
  }
}
if {$sink_count == 0} {
  error "no sink of $clock_name in $database"
}

# A clock pin that no clock reaches would drop out of the figures unseen
if {$unclocked ne ""} {
  puts "FAIL clock: [llength $unclocked] clock pins reached by no clock: [lrange $unclocked 0 4]"
  exit 1
}

# Figures
set sinks [lsort -real -index 0 $sinks]
lassign [lindex $sinks end] latest latest_pin
lassign [lindex $sinks 0] earliest earliest_pin
set mean [expr {$sum / $sink_count}]
set skew [expr {$latest - $earliest}]
puts "$clock_name from its port, SS Liberty, [file tail $database], $parasitics"
puts [format "sinks %d: %d flops and %d SRAMs in this database, and %d clock gates inside the tree" $sink_count \
  [dict get $counts flop] [dict get $counts sram] [dict get $counts gate]]
if {$trunk ne ""} {
  set trunk [lsort -real -index 0 $trunk]
  puts "  and [llength $trunk] hardened $block_master instances of [dict get $block_figures sinks] sinks each,\
    timed as the trunk's arrival at the instance plus the block's own figures from [dict get $block_figures database]"
  foreach entry $trunk {
    puts [format "  trunk %7.1f ps at %s" {*}$entry]
  }
  set spread [expr {[lindex $trunk end 0] - [lindex $trunk 0 0]}]
  puts [format "  pin spread %.1f ps (limit %s ps)" $spread $::env(CLOCK_MAX_SPREAD)]
}
foreach {kind label} {flop flops gate "clock gates" sram SRAMs} {
  set arrivals [lsort -real -index 0 [lsearch -all -inline -index 2 [concat $sinks $gates] $kind]]
  if {$arrivals ne ""} {
    puts [format "  %-11s %7.1f to %7.1f ps" $label [lindex $arrivals 0 0] [lindex $arrivals end 0]]
  }
}
puts [format "insertion max  %7.1f ps at %s" $latest $latest_pin]
puts [format "insertion min  %7.1f ps at %s" $earliest $earliest_pin]
puts [format "insertion mean %7.1f ps" $mean]
puts [format "skew           %7.1f ps" $skew]

# Figures for a level above
if {$::env(CLOCK_FIGURES) ne ""} {
  set file [open $::env(CLOCK_FIGURES) w]
  puts $file [list design [[ord::get_db_block] getName] database $database \
    sinks $sink_count max $latest min $earliest mean $mean]
  close $file
}

# Verdict against the specification, and the aim beside it
if {$aim_skew ne ""} {
  set aims {}
  if {$aim_insertion ne ""} {
    lappend aims "$aim_insertion ps insertion"
  }
  lappend aims "$aim_skew ps skew"
  set aim [expr {($aim_insertion eq "" || $latest <= $aim_insertion) && $skew <= $aim_skew ? "met" : "not met"}]
  puts "aim [join $aims {, }]: $aim"
}

set limits {}
set missed {}
if {$max_insertion ne ""} {
  lappend limits "$max_insertion ps insertion"
  if {$latest > $max_insertion} {
    lappend missed insertion
  }
} else {
  lappend limits "insertion reported only"
}
lappend limits "$max_skew ps skew"
if {$skew > $max_skew} {
  lappend missed skew
}
if {$trunk ne ""} {
  lappend limits "$::env(CLOCK_MAX_SPREAD) ps pin spread"
  if {$spread > $::env(CLOCK_MAX_SPREAD)} {
    lappend missed "pin spread"
  }
}
if {$missed ne ""} {
  puts "FAIL clock: [join $missed {, }] over the limit ([join $limits {, }])"
  exit 1
}
puts "PASS clock: limit [join $limits {, }]"
