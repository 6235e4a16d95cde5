# Timing tables for the ECO stage: one corner and one mode a session
#
# openroad -exit eco_timing.tcl, with the environment:
#   ECO_CORNER   SS, TT or FF
#   ECO_MODE     func or shift
#   ECO_ODB      the routed database
#   ECO_SPEF     the corner's parasitics, extracted from that database
#   ECO_LIBS     the corner's Liberty files
#   ECO_SDC      the mode's constraint files, in order
#   ECO_CLOCKS   the clock plan: read, or written when ECO_CLOCK_DECIDE is 1
#   ECO_OUT      the table this session writes
#   ECO_ROUND    1 or 2 (1 if unset)
#   ECO_REGISTER_WINDOW  round 2 (ps): also every endpoint within it of its
#                limit, and the clock sinks and trim buffers
#
# The session is set up as a sign-off timing session is: the corner's
# Liberty, the database, the corner's extracted parasitics, the mode's
# constraints, propagated clocks, on-chip variation. Several corners in one
# session would mix their clock latencies, so each corner has a session of
# its own.
#
# The clock plan is decided at SS in the functional mode and applied here as
# the timer sees it: a trim buffer that goes gets a zero cell delay, and a
# leaf buffer that is upsized gets its new cell. The port edits are then
# planned against the clock as the ECO will leave it.
#
# The table has one line a record, fields separated by tabs:
#   path  min|max  endpoint  slack  pin:arrival ...   worst path from an input
#                                                     port or to an output port
#   pin   name  slack_max  slack_min                  every pin of those paths
#   cell  instance  master                            every cell of those paths
#   sink  pin  early  late  net  x  y  bounds         clock sinks (window only), with the
#                                                     worst setup and hold slack through
#                                                     the cell's data inputs and outputs
#   trim  instance  master  A early, late  Y early, late  sinks...   last trim buffers
#   clock_sinks  latest_ps  mean_ps                   clock sinks after the plan

foreach name {ECO_CORNER ECO_MODE ECO_ODB ECO_SPEF ECO_LIBS ECO_SDC ECO_CLOCKS ECO_OUT} {
  if {![info exists ::env($name)]} {
    error "eco_timing: $name is not set"
  }
}
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)

source [file join [file dirname [info script]] eco_session.tcl]

set block [ord::get_db_block]
set clock_port [get_ports clk]

# Clock sinks of clk: register and SRAM clock pins, clock gates left out
proc clock_sink_pins {} {
  set pins {}
  foreach pin [get_pins -hierarchical * -filter "is_clock"] {
    if {"clk" ni [get_property [get_property $pin clocks] name]} {
      continue
    }
    if {[string match ICG* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
    lappend pins $pin
  }
  return $pins
}

# Registers and SRAM clock pins below a net, through buffers and clock gates
proc sinks_below {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock] && $pin_name eq "clk"} {
      lappend sinks "[$inst getName]/$pin_name"
    } elseif {[string match BUF* [$master getName]] && $pin_name eq "A"} {
      lappend sinks {*}[sinks_below [[$inst findITerm Y] getNet]]
    } elseif {[string match ICG* [$master getName]] && $pin_name eq "CLK"} {
      lappend sinks {*}[sinks_below [[$inst findITerm GCLK] getNet]]
    } elseif {$pin_name eq "CLK" && [$master isSequential]} {
      lappend sinks "[$inst getName]/$pin_name"
    }
  }
  return $sinks
}

# A trim buffer is the last of its chain when no trim buffer follows it
proc last_trim {output} {
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [regexp {_trim[0-9]+$} [[$iterm getInst] getName]]} {
      return 0
    }
  }
  return 1
}

proc arrival_from_port {pin origin} {
  return [expr {[get_property $pin arrival_max_rise] - $origin}]
}

sta::find_timing
set origin [get_property [sta::get_port_pin $clock_port] arrival_max_rise]

# The clock plan, decided at SS in the functional mode
# A trim buffer goes where the latest sink behind it is within 5 ps of the
# latest sink of the tree: it is the last of its chain, in front of the leaf
# buffer. A leaf buffer whose clock pins see more than 60 ps of slew becomes
# a BUFx16f; trim buffers are not leaf buffers.
if {[info exists ::env(ECO_CLOCK_DECIDE)] && $::env(ECO_CLOCK_DECIDE)} {
  set latest 0.0
  foreach pin [clock_sink_pins] {
    set latest [expr {max($latest, [arrival_from_port $pin $origin])}]
  }
  set plan [open $::env(ECO_CLOCKS) w]
  puts $plan "# Clock plan at $corner, $mode: latest sink [format %.1f $latest] ps after the port"
  foreach inst [$block getInsts] {
    if {![regexp {_trim[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {![last_trim $output]} {
      continue
    }
    set behind 0.0
    foreach name [sinks_below $output] {
      set behind [expr {max($behind, [arrival_from_port [get_pins $name] $origin])}]
    }
    if {$behind > $latest - 5.0} {
      puts $plan [format "untrim\t%s\t%.1f" [$inst getName] $behind]
    }
  }
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_* [$inst getName]] || [regexp {_trim[0-9]+$} [$inst getName]]
        || [[$inst getMaster] getName] eq "BUFx16f_ASAP7_75t_SL"} {
      continue
    }
    set worst 0.0
    foreach name [sinks_below [[$inst findITerm Y] getNet]] {
      set worst [expr {max($worst, [get_property [get_pins $name] slew_max])}]
    }
    if {$worst > 60.0} {
      puts $plan [format "upsize\t%s\t%.1f" [$inst getName] $worst]
    }
  }
  close $plan
}

# The plan as the timer sees it
set plan [open $::env(ECO_CLOCKS)]
foreach line [split [read $plan] "\n"] {
  if {$line eq "" || [string index $line 0] eq "#"} {
    continue
  }
  lassign [split $line "\t"] kind name
  if {$kind eq "untrim"} {
    sta::set_assigned_delay -cell -from [get_pins $name/A] -to [get_pins $name/Y] 0
  } elseif {$kind eq "upsize"} {
    replace_cell [get_cells $name] [lindex [get_lib_cells */BUFx16f_ASAP7_75t_SL] 0]
  } else {
    error "eco_timing: unknown clock plan line: $line"
  }
}
close $plan
sta::find_timing

# Paths from the inputs and to the outputs, the worst for each endpoint
set clocks [get_ports {clk rclk}]
set inputs {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in {clk rclk scan_en}} {
    continue
  }
  lappend inputs $port
}
set out [open $::env(ECO_OUT) w]
set written {}
set pins {}
set cells {}
foreach delay {min max} {
  foreach {way objects} [list -from $inputs -to [all_outputs]] {
    foreach path_end [find_timing_paths $way $objects -path_delay $delay -group_path_count 100000 \
        -endpoint_path_count 1 -slack_max 1e6] {
      set fields [list path $delay [get_full_name [get_property $path_end endpoint]] \
        [format %.2f [get_property $path_end slack]]]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        lappend fields [format "%s:%.2f" $name [get_property $point arrival]]
        if {[llength [get_ports -quiet $name]] == 0} {
          dict set pins $name 1
          dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
      puts $out [join $fields "\t"]
      dict set written $delay [lindex $fields 2] 1
    }
  }
}

# Later rounds also take the worst path of every endpoint within
# ECO_REGISTER_WINDOW ps of its limit, register-to-register paths included,
# since their clock edits move launch and capture alike
if {$round >= 2} {
  foreach delay {min max} {
    foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 \
        -endpoint_path_count 1 -slack_max $::env(ECO_REGISTER_WINDOW)] {
      set endpoint [get_full_name [get_property $path_end endpoint]]
      if {[dict exists $written $delay $endpoint]} {
        continue
      }
      dict set written $delay $endpoint 1
      set fields [list path $delay $endpoint [format %.2f [get_property $path_end slack]]]
      foreach point [get_property $path_end points] {
        set pin [get_property $point pin]
        set name [get_full_name $pin]
        lappend fields [format "%s:%.2f" $name [get_property $point arrival]]
        if {[llength [get_ports -quiet $name]] == 0} {
          dict set pins $name 1
          dict set cells [get_full_name [get_cells -of_objects $pin]] 1
        }
      }
      puts $out [join $fields "\t"]
    }
  }
}

foreach name [dict keys $pins] {
  set pin [get_pins $name]
  puts $out [join [list pin $name [get_property $pin slack_max] [get_property $pin slack_min]] "\t"]
}
foreach name [dict keys $cells] {
  puts $out [join [list cell $name [get_property [get_cells $name] ref_name]] "\t"]
}
set latest 0.0
set sum 0.0
set count 0
foreach pin [clock_sink_pins] {
  set arrival [arrival_from_port $pin $origin]
  set latest [expr {max($latest, $arrival)}]
  set sum [expr {$sum + $arrival}]
  incr count
}

# Each clock sink's early and late arrival, its net and place, and each
# last trim buffer with its arrivals and the sinks behind it, for the clock
# edits that later rounds plan
if {$round >= 2} {
  foreach pin [clock_sink_pins] {
    set name [get_full_name $pin]
    set cell [get_cells -of_objects $pin]
    set inst [sta::sta_to_db_inst $cell]
    lassign [$inst getLocation] x y
    set net [[sta::sta_to_db_pin $pin] getNet]
    # worst setup and hold slack through the cell's data inputs and outputs
    set bounds [dict create input_max 1e6 input_min 1e6 output_max 1e6 output_min 1e6]
    foreach other [get_pins -of_objects $cell] {
      if {[get_property $other is_clock]} {
        continue
      }
      set side [expr {[get_property $other direction] eq "output" ? "output" : "input"}]
      foreach delay {max min} {
        set value [get_property $other slack_$delay]
        if {[string is double -strict $value] && $value < [dict get $bounds ${side}_$delay]} {
          dict set bounds ${side}_$delay $value
        }
      }
    }
    puts $out [join [list sink $name [format %.2f [get_property $pin arrival_min_rise]] \
      [format %.2f [get_property $pin arrival_max_rise]] [$net getName] \
      [format %.2f [expr {double($x) / [$block getDbUnitsPerMicron]}]] \
      [format %.2f [expr {double($y) / [$block getDbUnitsPerMicron]}]] \
      {*}[lmap key {input_max input_min output_max output_min} {format %.2f [dict get $bounds $key]}]] "\t"]
  }
  foreach inst [$block getInsts] {
    if {![regexp {_trim[0-9]+$} [$inst getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {![last_trim $output]} {
      continue
    }
    set input [get_pins [$inst getName]/A]
    set output_pin [get_pins [$inst getName]/Y]
    puts $out [join [list trim [$inst getName] [[$inst getMaster] getName] \
      [format %.2f [get_property $input arrival_min_rise]] [format %.2f [get_property $input arrival_max_rise]] \
      [format %.2f [get_property $output_pin arrival_min_rise]] [format %.2f [get_property $output_pin arrival_max_rise]] \
      {*}[sinks_below $output]] "\t"]
  }
}
puts $out [join [list clock_sinks [format %.1f $latest] [format %.1f [expr {$sum / max($count, 1)}]]] "\t"]
close $out
utl::info FLW 950 "eco_timing $corner $mode: [dict size $pins] pins written to $::env(ECO_OUT)"
