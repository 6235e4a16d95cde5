# bothwell_md Liberty view of one corner (openroad)

source [file dirname [info script]]/corner_libs.tcl
source [file dirname [info script]]/annotation.tcl

set corner $::env(VIEWS_CORNER)
read_corner_libs $corner
read_db $::env(VIEWS_ODB)

# Functional mode without port drivers. The port delays stay relative to the
# clock ports (no ::clock_tree_built), since write_timing_model replaces them.
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
check_annotation

write_timing_model -library_name bothwell_md_$corner -cell_name bothwell_md $::env(VIEWS_LIB)

# The mean clock arrival at the registers from each clock pin, which the
# array's port budgets count from (constraints/bothwell_array_arrival.sdc).
# The clocks are propagated; the SDC has no driver on the clock ports, as for
# the view.
set out [open $::env(VIEWS_ARRIVAL) w]
puts $out "# bothwell_md at $corner: mean clock arrival at the registers from each clock pin (ps)"
puts $out "# Written by flow/views/write_liberty.tcl with the Liberty view, from [file tail $::env(VIEWS_SPEF)]"
puts $out "namespace eval ::bothwell {}"
foreach clock {clk rclk} {
  set arrival [mean_clock_arrival $clock]
  if {$arrival <= 0.0} {
    error "no mean arrival for $clock at $corner: the clock is not propagated"
  }
  puts $out [format "set ::bothwell::stripe_arrival(%s) %.2f" $clock $arrival]
}
close $out

# Boundary timing that write_timing_model leaves out. It ignores every
# set_timing_derate, and it gives each output a single clock-to-output, the
# late one. The array derates the view's delay arcs as those of any cell but
# leaves its setup and hold values alone, so the checks are measured here with
# the derates, and the early clock-to-output without them, as the late one.
# flow/views/boundary_liberty.py puts both into the view.
proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

set out [open $::env(VIEWS_BOUNDARY) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Setup and hold at the inputs, as write_timing_model counts them: the data
# delay from the pin, less the clock latency at the capturing register, plus
# that register's own setup or hold time, worst over the registers
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    set checks [dict create]
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
      set capture [$path_end target_clk_edge]
      if {[$path_end is_unconstrained] || $capture eq "NULL"} {
        continue
      }
      if {[$capture transition] ne "^"} {
        error "$name reaches [get_full_name [$path_end pin]], which is captured on a falling edge"
      }
      set start [[$path_end path] start_path]
      set data [expr {[$path_end data_arrival_time] - [$start arrival]}]
      set latency [$path_end target_clk_delay]
      if {[$path_end min_max] eq "max"} {
        set key [list [sta::get_name [$capture clock]] setup]
        set value [expr {$data - $latency + [$path_end margin]}]
      } else {
        set key [list [sta::get_name [$capture clock]] hold]
        set value [expr {$latency - $data + [$path_end margin]}]
      }
      if {![dict exists $checks $key] || $value > [dict get $checks $key]} {
        dict set checks $key $value
      }
    }
    dict for {key value} $checks {
      puts $out "check $name [lindex $key 0] $edge [lindex $key 1] [ps $value]"
    }
  }
}

# Clock to outputs at the constraints' loads, early and late, with the port's
# slew of each
unset_timing_derate
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach clock [all_clocks] {
    set clock_name [sta::get_name $clock]
    foreach edge {rise fall} {
      foreach side {min max} {
        set path_ends [find_timing_paths -rise_from $clock -${edge}_to $port -path_delay $side \
          -group_path_count 1 -endpoint_path_count 1]
        if {[llength $path_ends] == 0 || [[lindex $path_ends 0] is_unconstrained]} {
          continue
        }
        set delay [expr {[[lindex $path_ends 0] data_arrival_time] - [$clock time rise]}]
        set slew [get_property $port slew_${side}_$edge]
        puts $out "delay $name $clock_name $edge $side [ps $delay] [format %.3f $slew]"
      }
    }
  }
}
close $out
