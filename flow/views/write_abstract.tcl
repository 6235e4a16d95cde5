# bothwell_md abstract LEF and netlists

source [file dirname [info script]]/corner_libs.tcl

# Liberty tells the logic cells from the physical-only ones
read_corner_libs TT
read_db $::env(VIEWS_ODB)

set block [ord::get_db_block]
set die [$block getDieArea]
if {[$die xMin] != 0 || [$die yMin] != 0} {
  error "die starts at ([$die xMin], [$die yMin]), not at the origin that the abstract and the M7 grid count from"
}

# Reserved M7 tracks
# The flow guards each reserved track with a 10 nm blockage, which
# write_abstract_lef would copy into the abstract and so close the tracks
# to the array. They are removed here, in this session only.
set m7 [[ord::get_db_tech] findLayer M7]
set removed 0
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box getTechLayer] eq $m7 && [$box getDX] < [$m7 getWidth]} {
    odb::dbObstruction_destroy $obstruction
    incr removed
  }
}
puts "bothwell_md abstract: $removed reserved-track guards removed from M7"

# The default bloat (ten spacings) merges the M7 wires beside each reserved
# track across it, and -bloat_occupied_layers blocks every used layer whole,
# so the shapes are written as they are.
write_abstract_lef -bloat_factor 0 $::env(VIEWS_RAW_LEF)

# Netlists: logic only, and with supplies and physical cells for LVS
set physical {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[get_lib_cells -quiet */[$master getName]] ne ""} {
      continue
    }
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
      }
    }
    if {!$signal} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $::env(VIEWS_VERILOG)
write_verilog -include_pwr_gnd $::env(VIEWS_PG_VERILOG)
