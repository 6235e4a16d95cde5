# Clock trunks on M6 and M7, at twice the spacing

# Double width is left out: at the vias it leaves non-rectangular M5 shapes
# (Rect Only), which the router never cleared.
set_routing_layers -signal M2-M7 -clock M6-M7
create_ndr -name trunk -spacing *2
foreach clock {clk rclk} {
  foreach side {trunk north south} {
    assign_ndr -ndr trunk -net ${clock}_$side
  }
}
