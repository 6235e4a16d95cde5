# Threshold-voltage swaps for the ECO stage: one corner and one mode a session
#
# openroad -exit eco_swap.tcl, with the environment of eco_session.tcl and:
#   ECO_CORNER     SS, TT or FF
#   ECO_MODE       func or shift
#   ECO_SWAP_STEP  measure or verify
#   ECO_SWAPS      measure: the candidates, one 'candidate CELL MASTER' a line
#                  verify: the plan, one 'swap CELL MASTER' a line
#   ECO_OUT        the table this session writes
#
# A swap between the RVT, LVT and SLVT flavours of one cell keeps its
# outline and pins, so the routed wires and the extracted parasitics stay
# as they are, and this session times the swap as sign-off will. A
# register's flavour changes its clock-to-output, its setup and hold times
# and the load on its clock leaf.
#
# measure: each candidate alone, then undone. For every endpoint behind the
# nets that the cell drives or loads, the table has its slack without the
# swap and with it:
#   base  endpoint  setup_slack  hold_slack
#   swap  cell  master  endpoint  setup_slack  hold_slack
#   measured  cell  master                  after its endpoints
#   skip  cell  master  reason
# verify: the whole plan at once, and the worst slack, the total negative
# slack and the number of missing endpoints of the mode and corner, before
# and after:
#   before|after  setup|hold  worst  total  missing
#   endpoint  name  setup_slack  hold_slack      (after, the plan's endpoints)
# Slacks are in ps.

foreach name {ECO_CORNER ECO_MODE ECO_ODB ECO_SPEF ECO_LIBS ECO_SDC ECO_SWAP_STEP ECO_SWAPS ECO_OUT} {
  if {![info exists ::env($name)]} {
    error "eco_swap: $name is not set"
  }
}
set corner $::env(ECO_CORNER)
set mode $::env(ECO_MODE)
set step $::env(ECO_SWAP_STEP)
if {$step ni {measure verify}} {
  error "eco_swap: unknown step $step"
}

source [file join [file dirname [info script]] eco_session.tcl]
sta::find_timing

# The swaps' file, one list a line
proc swap_lines {path kind} {
  set lines {}
  set handle [open $path]
  foreach line [split [read $handle] "\n"] {
    if {$line eq "" || [string index $line 0] eq "#"} {
      continue
    }
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || [lindex $fields 0] ne $kind} {
      error "eco_swap: not a '$kind' line: $line"
    }
    lappend lines [lrange $fields 1 2]
  }
  close $handle
  return $lines
}

proc lib_cell {master} {
  set found [get_lib_cells -quiet */$master]
  if {[llength $found] == 0} {
    return ""
  }
  return [lindex $found 0]
}

# An endpoint's setup and hold slack, unconstrained as 1e6
proc endpoint_slacks {pin} {
  set values {}
  foreach delay {max min} {
    set value [get_property $pin slack_$delay]
    if {![string is double -strict $value] || abs($value) > 1e6} {
      set value 1e6
    }
    lappend values [format %.3f $value]
  }
  return $values
}

# Endpoints behind every net that the cell drives or loads: a new flavour
# changes the cell's own delay and the load on the nets that drive it, and
# for a register the load on its clock leaf, whose other registers count
# then with their data pins and everything they launch to. The
# search goes forward through combinational cells to the data pins of
# clocked cells (registers, clock gates, SRAMs) and to output ports, and
# stops past SEARCH_LIMIT endpoints. Endpoints without a constraint in the
# mode (scan enables held by case analysis) are dropped, and a cell with
# more than ENDPOINT_LIMIT constrained endpoints is not a candidate.
set SEARCH_LIMIT 4000
set ENDPOINT_LIMIT 2000
proc cone_endpoints {cell} {
  set queue {}
  set endpoints [dict create]
  foreach pin [get_pins -of_objects $cell] {
    set nets [get_nets -quiet -of_objects $pin]
    if {![get_property $pin is_clock]} {
      lappend queue {*}$nets
      continue
    }
    # A register's clock pin loads its leaf: the other registers on the
    # leaf capture and launch at another time
    foreach load [get_pins -quiet -of_objects $nets -filter "direction == input"] {
      if {![get_property $load is_clock]} {
        continue
      }
      set owner [get_cells -of_objects $load]
      foreach other [get_pins -quiet -of_objects $owner] {
        if {[get_property $other is_clock]} {
          continue
        }
        if {[get_property $other direction] eq "input"} {
          dict set endpoints [get_full_name $other] $other
        } else {
          lappend queue {*}[get_nets -quiet -of_objects $other]
        }
      }
    }
  }
  set seen {}
  while {[llength $queue] > 0 && [dict size $endpoints] <= $::SEARCH_LIMIT} {
    set net [lindex $queue 0]
    set queue [lrange $queue 1 end]
    # an unconnected pin gives a null net
    if {$net eq "" || $net eq "NULL"} {
      continue
    }
    set net_name [get_full_name $net]
    if {[dict exists $seen $net_name]} {
      continue
    }
    dict set seen $net_name 1
    foreach port [get_ports -quiet -of_objects $net] {
      if {[get_property $port direction] eq "output"} {
        dict set endpoints [get_full_name $port] [sta::get_port_pin $port]
      }
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction == input"] {
      set owner [get_cells -of_objects $load]
      if {[llength [get_pins -quiet -of_objects $owner -filter "is_clock"]] > 0} {
        if {![get_property $load is_clock]} {
          dict set endpoints [get_full_name $load] $load
        }
        continue
      }
      foreach output [get_pins -quiet -of_objects $owner -filter "direction == output"] {
        lappend queue {*}[get_nets -quiet -of_objects $output]
      }
    }
  }
  set constrained {}
  foreach pin [dict values $endpoints] {
    if {[endpoint_slacks $pin] ne {1000000.000 1000000.000}} {
      lappend constrained $pin
    }
  }
  return $constrained
}

# A cell that drives a clock: a register's own clock pin doesn't count
proc on_clock_network {cell} {
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    if {[llength [get_property $pin clocks]] > 0} {
      return 1
    }
  }
  return 0
}

# Worst slack, total negative slack and missing endpoints of one check
proc summary {delay} {
  set worst [worst_slack -$delay]
  set total 0.0
  set missing 0
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 10000000 \
      -endpoint_path_count 1 -slack_max 0] {
    set total [expr {$total + [get_property $path_end slack]}]
    incr missing
  }
  return [list [format %.3f $worst] [format %.3f $total] $missing]
}

set out [open $::env(ECO_OUT) w]
puts $out "# eco_swap $step at $corner, $mode"
set plan_cells {}

if {$step eq "measure"} {
  set based {}
  set measured 0
  # A candidate with master '*' is every other flavour of the cell's own
  set entries {}
  foreach entry [swap_lines $::env(ECO_SWAPS) candidate] {
    lassign $entry name master
    set cell [get_cells -quiet $name]
    if {[llength $cell] != 1} {
      error "eco_swap: no cell $name"
    }
    if {$master ne "*"} {
      lappend entries $entry
      continue
    }
    set own [get_property $cell ref_name]
    if {![regexp {^(.+_ASAP7_75t_)(R|L|SL)$} $own all base flavour]} {
      puts $out [join [list skip $name $master "no flavours of $own"] "\t"]
      continue
    }
    foreach other {R L SL} {
      if {$other ne $flavour && [lsearch -exact $entries [list $name $base$other]] < 0} {
        lappend entries [list $name $base$other]
      }
    }
  }
  foreach entry [lsort -unique $entries] {
    lassign $entry name master
    set cell [get_cells $name]
    set target [lib_cell $master]
    if {$target eq ""} {
      puts $out [join [list skip $name $master "no such cell in the corner's libraries"] "\t"]
      continue
    }
    if {[on_clock_network $cell]} {
      puts $out [join [list skip $name $master "on the clock network"] "\t"]
      continue
    }
    set endpoints [cone_endpoints $cell]
    if {[llength $endpoints] > $ENDPOINT_LIMIT} {
      puts $out [join [list skip $name $master "[llength $endpoints] endpoints behind it"] "\t"]
      continue
    }
    foreach pin $endpoints {
      set pin_name [get_full_name $pin]
      if {![dict exists $based $pin_name]} {
        dict set based $pin_name 1
        puts $out [join [list base $pin_name {*}[endpoint_slacks $pin]] "\t"]
      }
    }
    set original [lib_cell [get_property $cell ref_name]]
    replace_cell $cell $target
    foreach pin $endpoints {
      puts $out [join [list swap $name $master [get_full_name $pin] {*}[endpoint_slacks $pin]] "\t"]
    }
    replace_cell $cell $original
    puts $out [join [list measured $name $master] "\t"]
    incr measured
  }
  utl::info FLW 951 "eco_swap $corner $mode: $measured swaps measured"
} else {
  foreach delay {max min} check {setup hold} {
    puts $out [join [list before $check {*}[summary $delay]] "\t"]
  }
  set endpoints [dict create]
  foreach entry [swap_lines $::env(ECO_SWAPS) swap] {
    lassign $entry name master
    set cell [get_cells -quiet $name]
    set target [lib_cell $master]
    if {[llength $cell] != 1 || $target eq ""} {
      error "eco_swap: cannot swap $name to $master"
    }
    foreach pin [cone_endpoints $cell] {
      dict set endpoints [get_full_name $pin] $pin
    }
    replace_cell $cell $target
  }
  foreach delay {max min} check {setup hold} {
    puts $out [join [list after $check {*}[summary $delay]] "\t"]
  }
  foreach name [lsort [dict keys $endpoints]] {
    puts $out [join [list endpoint $name {*}[endpoint_slacks [dict get $endpoints $name]]] "\t"]
  }
  utl::info FLW 952 "eco_swap $corner $mode: plan verified"
}
close $out
