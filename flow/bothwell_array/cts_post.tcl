# Trunk arrivals at the stripes' clock pins

# The tree builder skips nets that already have clock buffers, so it leaves
# the trunks as they were built (CTS-0105). They are routed on M6 and M7, so
# M7 gives a truer estimate than the platform's clock wire.
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M7
estimate_parasitics -placement
foreach clock {clk rclk} {
  foreach pin [get_pins "u_stripe*/$clock"] {
    utl::info FLW 842 [format "%s arrival %.1f ps (placement estimate)" [get_full_name $pin] \
      [get_property $pin arrival_max_rise]]
  }
}
