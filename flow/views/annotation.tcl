# Parasitic annotation of a session (openroad or sta)

# Drivers without parasitics, as a list, and drivers whose nets carry only
# part of theirs, as a dictionary of their unannotated loads. Dangling outputs
# (the clock tree's dummy loads) and unused inputs carry no wire, so they are
# left out. The report lists each partly annotated driver with its loads below
# it, indented one more space.
proc unannotated_drivers {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set report [sta::redirect_string_end]
  set missing {}
  set partial [dict create]
  set counts {}
  set section ""
  set driver ""
  foreach line [split $report "\n"] {
    if {[regexp {^Found (\d+) unannotated drivers} $line -> count]} {
      set section unannotated
      dict set counts $section $count
    } elseif {[regexp {^Found (\d+) partially unannotated drivers} $line -> count]} {
      set section partial
      dict set counts $section $count
    } elseif {[regexp {^  (\S+)$} $line -> load] && $section eq "partial"} {
      if {$driver ne ""} {
        dict lappend partial $driver $load
      }
    } elseif {[regexp {^ (\S+)$} $line -> name] && $section ne ""} {
      set driver ""
      if {![loaded $name]} {
        dict incr counts $section -1
      } elseif {$section eq "unannotated"} {
        lappend missing $name
      } else {
        set driver $name
        dict set partial $name {}
      }
    } elseif {[string trim $line] ne ""} {
      error "unparsed line in the parasitic annotation report: $line"
    }
  }
  foreach {section found} [list unannotated [llength $missing] partial [dict size $partial]] {
    if {![dict exists $counts $section]} {
      error "no $section count in the parasitic annotation report"
    }
    if {[dict get $counts $section] != $found} {
      error "the parasitic annotation report lists more or fewer $section drivers than it counts"
    }
  }
  return [list $missing $partial]
}

# Whether a driver's net has any load
proc loaded {name} {
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set pin [sta::get_port_pin [get_ports $name]]
  }
  set net [$pin net]
  if {$net eq "NULL" && [$pin term] ne "NULL"} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return 0
  }
  set found 0
  set pins [$net connected_pin_iterator]
  while {[$pins has_next]} {
    if {[[$pins next] is_load]} {
      set found 1
      break
    }
  }
  $pins finish
  return $found
}

proc check_annotation {} {
  lassign [unannotated_drivers] missing partial
  if {[llength $missing] || [dict size $partial]} {
    error "[llength $missing] loaded drivers without parasitics and [dict size $partial] partly without, such as [lrange [concat $missing [dict keys $partial]] 0 4]"
  }
}
