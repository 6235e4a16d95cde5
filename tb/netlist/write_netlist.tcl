# Structural netlist of a placed or routed bothwell_md, without taps, fill and decaps

read_db $::env(NETSIM_ODB)

set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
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

write_verilog -remove_cells $physical $::env(NETSIM_VERILOG)
