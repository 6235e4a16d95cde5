# bothwell_md boundary arcs timed on the block's netlist and parasitics (openroad)

source [file dirname [info script]]/corner_libs.tcl
source [file dirname [info script]]/annotation.tcl

read_corner_libs $::env(VIEWS_CORNER)
read_db $::env(VIEWS_ODB)
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEWS_SPEF)
check_annotation

source [file dirname [info script]]/boundary_arcs.tcl
