# Boundary arcs of bothwell_md as its Liberty view holds them, one a line in ps

proc ps {seconds} {
  return [format %.3f [expr {$seconds * 1e12}]]
}

# Arrival at the path's first pin, in seconds
proc start_arrival {path_end} {
  return [sta::time_ui_sta [get_property [lindex [get_property $path_end points] 0] arrival]]
}

proc launch_time {path_end} {
  if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [[$path_end path] tag] -> clock mark]} {
    error "no launching clock in [[$path_end path] tag]"
  }
  return [[sta::find_clock $clock] time [expr {$mark eq "^" ? "rise" : "fall"}]]
}

proc clock_name {path_end} {
  set edge [$path_end target_clk_edge]
  if {$edge eq "NULL"} {
    return ""
  }
  if {[$edge transition] ne "^"} {
    error "[get_full_name [$path_end pin]] is captured on a falling clock edge"
  }
  return [sta::get_name [$edge clock]]
}

set out [open $::env(ARCS_OUT) w]
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}

# Setup and hold at the inputs: check PIN CLOCK EDGE setup|hold VALUE
# A check counts as write_timing_model counts it: the data delay from the pin,
# less the clock latency at the capturing register, plus that register's own
# setup or hold time.
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $clock_ports} {
    continue
  }
  foreach edge {rise fall} {
    set worst [dict create]
    foreach path_end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000 -endpoint_path_count 4] {
      set clock [clock_name $path_end]
      if {$clock eq "" || [$path_end is_unconstrained]} {
        continue
      }
      set data [expr {[$path_end data_arrival_time] - [start_arrival $path_end]}]
      set latency [$path_end target_clk_delay]
      set margin [$path_end margin]
      if {[$path_end min_max] eq "max"} {
        set key [list $clock setup]
        set value [expr {$data - $latency + $margin}]
      } else {
        set key [list $clock hold]
        set value [expr {$latency - $data + $margin}]
      }
      if {![dict exists $worst $key] || $value > [dict get $worst $key]} {
        dict set worst $key $value
      }
    }
    dict for {key value} $worst {
      lassign $key clock check
      puts $out "check $name $clock $edge $check [ps $value]"
    }
  }
}

# Clock port to outputs: delay PIN CLOCK EDGE max|min VALUE
foreach port [all_outputs] {
  set name [get_full_name $port]
  foreach edge {rise fall} {
    set found [dict create]
    foreach path_end [find_timing_paths -${edge}_to $port -path_delay min_max -group_path_count 1 -endpoint_path_count 1] {
      if {[$path_end is_unconstrained]} {
        continue
      }
      set path [$path_end path]
      if {![regexp {^\S+ \S+ \S+ (\S+)} [$path tag] -> clock] || [sta::find_clock $clock] eq "NULL"} {
        continue
      }
      set side [$path_end min_max]
      set value [expr {[$path_end data_arrival_time] - [launch_time $path_end]}]
      set key [list $clock $side]
      if {![dict exists $found $key]
          || ($side eq "max" && $value > [dict get $found $key])
          || ($side eq "min" && $value < [dict get $found $key])} {
        dict set found $key $value
      }
    }
    dict for {key value} $found {
      lassign $key clock side
      puts $out "delay $name $clock $edge $side [ps $value]"
    }
  }
}

# Clock latency to the registers: latency CLOCK EDGE max|min VALUE
# The view's clock tree path serves the array's clock tree for balancing and
# holds the latency without OCV, so the derates come off here.
unset_timing_derate
foreach clock [all_clocks] {
  set name [sta::get_name $clock]
  sta::redirect_string_begin
  report_clock_latency -clock $clock -include_internal_latency -digits 3
  set report [sta::redirect_string_end]
  foreach {edge pattern} {rise {rise -> rise} fall {fall -> fall}} {
    set start [string first $pattern $report]
    if {$start < 0 || ![regexp -start $start {\n\s*(-?[\d.]+)\s+(-?[\d.]+)\s+latency} $report -> early late]} {
      error "unparsed clock latency report of $name:\n$report"
    }
    puts $out "latency $name $edge min [format %.3f $early]"
    puts $out "latency $name $edge max [format %.3f $late]"
  }
}
close $out
