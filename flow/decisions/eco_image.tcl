# Picture of the DECISIONS ECO on the routed block: the region of the cells
# that the ECO placed, bright over the start cells, and their nets
source [file dirname [info script]]/../bothwell_md/image.tcl

# Colours: the start cells dark green (5), new cells red (4), their signal
# nets yellow (1), the clock gate, its leaf and their clock nets cyan (2)
set block [ord::get_db_block]
select -type Inst -name "*" -highlight 5
set cells 0
set handle [open $::env(IMAGE_CELLS)]
set lines [split [read $handle] "\n"]
close $handle
foreach line $lines {
  lassign [split $line "\t"] kind name
  if {$kind ne "placed"} {
    continue
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "eco picture: no cell $name in $::env(IMAGE_ODB)"
  }
  set clock [expr {[string match ICG* [[$inst getMaster] getName]] || [string match clock_* $name]}]
  select -type Inst -name $name -highlight [expr {$clock ? 2 : 4}]
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL" && [$net getITermCount] < 40} {
      select -type Net -name [$net getName] -highlight 1
    } elseif {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      select -type Net -name [$net getName] -highlight 2
    }
  }
  incr cells
}
if {$cells == 0} {
  error "eco picture: no placed cells listed in $::env(IMAGE_CELLS)"
}
gui::clear_selections
puts "eco picture: $cells new cells"

# The region of the new cells, with a margin
set left ""
foreach line $lines {
  lassign [split $line "\t"] kind name master x y
  if {$kind ne "placed"} {
    continue
  }
  if {$left eq ""} {
    lassign [list $x $y $x $y] left bottom right top
  }
  set left [expr {min($left, $x)}]
  set bottom [expr {min($bottom, $y)}]
  set right [expr {max($right, $x)}]
  set top [expr {max($top, $y)}]
}
set margin 10.0
save_image -area [list [expr {$left - $margin}] [expr {$bottom - $margin}] [expr {$right + $margin}] [expr {$top + $margin}]] \
  -resolution [expr {($right - $left + 2 * $margin) / 800.0}] $::env(IMAGE_FILE)
