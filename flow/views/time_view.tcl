# bothwell_md boundary arcs timed through its Liberty view (sta)

source [file dirname [info script]]/corner_libs.tcl
source [file dirname [info script]]/sdc_statements.tcl

# The kit's cells too, so that the constraints find every library cell they name
read_corner_libs $::env(VIEWS_CORNER)
read_liberty $::env(ARCS_LIB)
read_verilog $::env(ARCS_WRAPPER)
link_design bothwell_md_wrapper

foreach sdc $::env(ARCS_SDC) {
  read_sdc $sdc
}

# The crossing exceptions name the block's inner cells, which the view hides.
# Its statements on ports still hold at the view's pins.
foreach statement [sdc_statements $::env(ARCS_CROSSINGS)] {
  if {[names_ports $statement]} {
    uplevel #0 $statement
  }
}
set_propagated_clock [all_clocks]

source [file dirname [info script]]/boundary_arcs.tcl
