# bothwell_array: the point that the port budgets count from (every mode; ps)
#
# The budgets count from the mean clock arrival at the registers, and every
# register is inside the stripes. Two cases:
#
# - Timed flat (each stripe as its routed netlist), at_mean_arrival sees those
#   registers and names the one nearest their mean as the reference pin.
# - Timed through the stripes' Liberty views, it sees no register at this
#   level and gives the clock's ideal edge, while the views' arcs count from
#   the stripes' clock pins and include the stripe's own clock tree (about
#   300 ps at SS). The reference is then the north stripe's clock pin, and
#   each budget is moved by the stripe's mean arrival from that pin, which
#   make views measures at each corner beside the Liberty view. The trunk
#   keeps the four clock pins within 5 ps of each other (make
#   check-clock-array holds it), and the stripe's own minimum input delays
#   allow for those 5 ps.
# - With no view of the stripe loaded (early sign-off of the array's netlist,
#   the stripes as black boxes), no path goes through a stripe, and the
#   budgets count from the ideal edge.
#
# After this file: ::bothwell::core and ::bothwell::register hold the
# set_input_delay words for clk and rclk, ::bothwell::core_offset and
# ::bothwell::register_offset the stripe's mean arrival (ps, 0 when timed
# flat), and ::bothwell::input_at and ::bothwell::output_at give the delay
# for a budget.
#
# The views' corner is SIGNOFF_CORNER in a sign-off session and
# BOTHWELL_VIEW_CORNER otherwise (SS in the flow, whose slow and fast corners
# share one session; its hold repair at FF is therefore not exact, and
# sign-off times each corner with its own offset). STRIPE_VIEWS names the
# folder of the views.

source /opt/signoff/sdc.tcl

namespace eval ::bothwell {}

proc ::bothwell::reference {clock pin} {
  set words [at_mean_arrival $clock]
  if {[lsearch -exact $words -reference_pin] >= 0} {
    return [list $words 0.0]
  }
  # Without a timing view the stripes are black boxes and no path goes
  # through them (early sign-off of the array's netlist)
  # (make views names each view's library bothwell_md_CORNER)
  if {[llength [get_lib_cells -quiet bothwell_md_*/bothwell_md]] == 0} {
    return [list $words 0.0]
  }
  foreach name {SIGNOFF_CORNER BOTHWELL_VIEW_CORNER} {
    if {[info exists ::env($name)]} {
      set corner $::env($name)
      break
    }
  }
  if {![info exists corner] || ![info exists ::env(STRIPE_VIEWS)]} {
    error "bothwell_array: the stripes are timed through their views, but SIGNOFF_CORNER or BOTHWELL_VIEW_CORNER, or STRIPE_VIEWS, is not set"
  }
  set file [file join $::env(STRIPE_VIEWS) bothwell_md_${corner}_arrival.tcl]
  if {![file readable $file]} {
    error "bothwell_array: no $file (make views writes it)"
  }
  source $file
  if {![info exists ::bothwell::stripe_arrival($clock)]} {
    error "bothwell_array: $file gives no mean arrival for $clock"
  }
  return [list [list -clock $clock -reference_pin [get_pins $pin]] $::bothwell::stripe_arrival($clock)]
}

lassign [::bothwell::reference clk u_stripe0/clk] ::bothwell::core ::bothwell::core_offset
lassign [::bothwell::reference rclk u_stripe0/rclk] ::bothwell::register ::bothwell::register_offset

# An input's data leaves the outside register at the mean arrival plus the
# budget. An output's data is captured there one period on, so the budget
# counts back from it.
proc ::bothwell::input_at {clock budget} {
  expr {$budget + [set ::bothwell::${clock}_offset]}
}

proc ::bothwell::output_at {clock budget} {
  expr {$budget - [set ::bothwell::${clock}_offset]}
}
