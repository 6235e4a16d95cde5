# Clock tree set-up: wire model and the SRAM clock pins

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5,
# which has 19, so the builder is told so to avoid oversizing the trunk.
set_wire_rc -clock -layer M5

# The tree builder would put the SRAMs on a macro tree of their own, clocked
# well ahead of the flops. Their clock pins come off the net here and join the
# register tree's leaves after it is built.
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lappend ::sram_clock_pins [list $pin [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 941 "Took [llength $::sram_clock_pins] SRAM clock pins off the clock net"
