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
