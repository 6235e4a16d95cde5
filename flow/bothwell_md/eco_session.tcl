# Timing session of the ECO stage, as sign-off sets one up: the corner's
# Liberty, the routed database, the corner's extracted parasitics, the mode's
# constraints, propagated clocks, on-chip variation. Sourced by eco_timing.tcl
# and eco_swap.tcl, with the environment:
#   ECO_ODB    the routed database
#   ECO_SPEF   the corner's parasitics, extracted from that database
#   ECO_LIBS   the corner's Liberty files
#   ECO_SDC    the mode's constraint files, in order
#   ECO_ROUND  1, 2 or 3 (1 if unset)

suppress_message STA 1212
foreach lib $::env(ECO_LIBS) {
  read_liberty $lib
}
read_db $::env(ECO_ODB)
set divider [lindex [exec grep -m1 DIVIDER $::env(ECO_SPEF)] 1]
sta::set_path_divider $divider
read_spef $::env(ECO_SPEF)
sta::set_path_divider /
set ::clock_tree_built 1
foreach file $::env(ECO_SDC) {
  source $file
}
foreach clock [all_clocks] {
  if {![$clock is_virtual]} {
    set_propagated_clock $clock
  }
}
sta::set_analysis_type_cmd on_chip_variation
sta::set_recovery_removal_checks_enabled 1
sta::set_gated_clk_checks_enabled 1

# The constraints ask for clock arrivals before they set port loads and
# drivers, and the timer keeps the nets' reduced models from then on. Sign-off
# reads the parasitics again after its constraints, and so does round 2.
# Round 1 ran without this and keeps its set-up so that it rebuilds as run.
set round [expr {[info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : 1}]
if {$round >= 2} {
  sta::set_path_divider $divider
  read_spef $::env(ECO_SPEF)
  sta::set_path_divider /
}

