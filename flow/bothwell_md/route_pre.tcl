# Before global routing: slew margin for the repair, reserved M7 tracks

# Signoff's slews at SS came out up to 25% over the flow's estimate on long
# nets (a scan-out port net at 400 ps against 320), so the repair after
# global routing works to 20% under the limit. It is set here so that the
# placement's repair keeps the flow's default.
set ::env(SLEW_MARGIN) 20

# Reserved M7 tracks

# Every third M7 track (0.016 + 0.064 k um from the die origin, k a multiple
# of 3) stays free for the array's reference-fetch buses. A thin blockage on
# each keeps the routers off it. It is 10 nm wide, not a full wire width, so
# that wires on the neighbouring tracks don't see it inside their end-of-line
# window (0.04 um).
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set layer [[ord::get_db_tech] findLayer M7]

set grid [$block findTrackGrid $layer]
lassign [$grid getGridPatternX 0] origin count step
if {$origin != round(0.016 * $dbu) || $step != round(0.064 * $dbu)} {
  utl::error FLW 951 "M7 tracks start at $origin with pitch $step, not the reserved grid's 16 and 64 nm"
}

set half_width [expr {round(0.005 * $dbu)}]
set reserved 0
for {set track 0} {$track < $count} {incr track 3} {
  set x [expr {$origin + $track * $step}]
  odb::dbObstruction_create $block $layer [expr {$x - $half_width}] [$die yMin] [expr {$x + $half_width}] [$die yMax]
  incr reserved
}
utl::info FLW 952 "Reserved $reserved M7 tracks"
