# Port buffers and the clock trunks

set block [ord::get_db_block]

proc microns {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc stripe_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq "bothwell_md"} {
      lappend pins $iterm
    }
  }
  return $pins
}

proc centre_y {object} {
  set box [$object getBBox]
  return [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# The west strip's east edge, where its rows end beside the stripes
set stripes_left [[$block getDieArea] xMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "bothwell_md"} {
    set stripes_left [expr {min($stripes_left, [[$inst getBBox] xMin])}]
  }
}
set strip_right 0
foreach row [$block getRows] {
  if {[[$row getBBox] xMax] <= $stripes_left} {
    set strip_right [expr {max($strip_right, [[$row getBBox] xMax])}]
  }
}
set strip_right [microns $strip_right]

# Inputs that take a hold buffer in place of the plain one. The feed inputs
# have no outside register offset to absorb: with no cell, flat timing at FF
# missed hold at fdi_stripe[0] by up to 10.4 ps.
#
# The scan inputs take a slower one. Their budgets count from the mean clock
# arrival at the registers, which flat timing takes at one register of one
# stripe. For the other stripes the reference and the capturing register
# share only the array's root buffer, so both clock paths carry the 5% early
# and late derates in full, and between a scan input and its chain's first
# register there is only the block's own hold buffer. With a plain buffer,
# flat timing at FF missed hold at the clk chains' inputs by up to 11.9 ps
# (chains 0 to 7, every stripe); with this one they kept +13.2 ps, and
# +165 ps of setup at SS.
set ::array_hold_inputs {fdi_*}
set ::array_scan_hold_inputs {{s[0-3]_scan_in\[*\]}}

proc buffer_cell {bterm} {
  if {[$bterm getIoType] eq "INPUT"} {
    foreach pattern $::array_hold_inputs {
      if {[string match $pattern [$bterm getName]]} {
        return $::env(ARRAY_HOLD_BUFFER)
      }
    }
    foreach pattern $::array_scan_hold_inputs {
      if {[string match $pattern [$bterm getName]]} {
        return $::env(ARRAY_SCAN_HOLD_BUFFER)
      }
    }
  } elseif {[string match fdo_* [$bterm getName]]} {
    return $::env(ARRAY_FEED_OUT_BUFFER)
  }
  return $::env(ARRAY_PORT_BUFFER)
}

# The array's own feed ports get a buffer each. The joins between the
# stripes stay straight wires with no cell.
set kept {}
set feed_buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  if {![string match fd* $port]} {
    continue
  }
  set net [$bterm getNet]
  set name [string map {[ _ ] {}} $port]
  set buffer [sta::sta_to_db_inst [insert_buffer -net [$net getName] -buffer_cell [buffer_cell $bterm] \
    -buffer_name feed]]
  $buffer rename feed_$name
  set inner [expr {[$bterm getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
  $inner rename ${name}_stripe
  lappend kept $buffer
  incr feed_buffers
}
utl::info FLW 825 "Inserted $feed_buffers feed port buffers"

set feed 0
foreach net [$block getNets] {
  foreach iterm [$net getITerms] {
    if {[string match fd* [[$iterm getMTerm] getName]] || [string match feed_* [[$iterm getInst] getName]]} {
      $net setDoNotTouch 1
      incr feed
      break
    }
  }
}
utl::info FLW 820 "Kept $feed feed nets as they are"

# A buffer at every port of one stripe, level with the pin that it serves and
# close to it
set buffers 0
foreach bterm [$block getBTerms] {
  set port [$bterm getName]
  set net [$bterm getNet]
  if {[$net getSigType] in {POWER GROUND} || [string match fd* $port] || [llength [stripe_pins $net]] != 1} {
    continue
  }
  set name [string map {[ _ ] {}} $port]
  set buffer [insert_buffer -net [$net getName] -buffer_cell [buffer_cell $bterm] -buffer_name buffer \
    -location [list [expr {$strip_right - 2.0}] [centre_y $bterm]]]
  set buffer [sta::sta_to_db_inst $buffer]
  $buffer rename buffer_$name
  set inner [expr {[$bterm getIoType] eq "INPUT" ? [[$buffer findITerm Y] getNet] : [[$buffer findITerm A] getNet]}]
  $inner rename ${name}_stripe
  lappend kept $buffer
  incr buffers
}
utl::info FLW 821 "Inserted $buffers port buffers"

# Trunks for the clocks and the other ports shared by all four stripes. The
# port sits midway between the north and south pairs of stripe pins. A root
# buffer beside it drives two branch buffers, each midway between the two pins
# of its pair, so all four paths match by construction.
proc place_fixed {inst x y} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {$y * $dbu < [$box yMin] || $y * $dbu >= [$box yMax]} {
      continue
    }
    set site [$row getSpacing]
    set origin_x [expr {[$box xMin] + round(($x * $dbu - [$box xMin]) / double($site)) * $site}]
    $inst setOrient [$row getOrient]
    $inst setLocation $origin_x [$box yMin]
    $inst setPlacementStatus LOCKED
    return
  }
  utl::error FLW 822 "No row at y = $y for [$inst getName]"
}

set trunk_x [expr {$strip_right - 5.0}]
foreach shared {clk rclk rst_n rrst_n scan_en} {
  set net [$block findNet $shared]
  set pins [lsort -command {apply {{a b} {expr {[centre_y $a] > [centre_y $b] ? -1 : 1}}}} [stripe_pins $net]]
  if {[llength $pins] != 4} {
    utl::error FLW 823 "$shared reaches [llength $pins] stripes, expected 4"
  }
  set x $trunk_x
  set trunk_x [expr {$trunk_x - 2.5}]

  set root [sta::sta_to_db_inst [insert_buffer -net $shared -buffer_cell $::env(ARRAY_TRUNK_BUFFER) \
    -buffer_name ${shared}_root]]
  $root rename ${shared}_trunk_root
  set nets [list [[$root findITerm Y] getNet]]
  [lindex $nets 0] rename ${shared}_trunk
  place_fixed $root $x [centre_y [$block findBTerm $shared]]

  foreach side {north south} pair [list [lrange $pins 0 1] [lrange $pins 2 3]] {
    set names {}
    foreach pin $pair {
      lappend names [[$pin getInst] getName]/[[$pin getMTerm] getName]
    }
    set branch [sta::sta_to_db_inst [insert_buffer -load_pins $names -buffer_cell $::env(ARRAY_TRUNK_BUFFER) \
      -buffer_name ${shared}_$side]]
    $branch rename ${shared}_trunk_$side
    lappend nets [[$branch findITerm Y] getNet]
    [lindex $nets end] rename ${shared}_$side
    place_fixed $branch $x [expr {([centre_y [lindex $pair 0]] + [centre_y [lindex $pair 1]]) / 2}]
    lappend kept $branch
  }
  lappend kept $root

  # Repair never buffers clock nets; the other trunks are kept from it here
  if {$shared ni {clk rclk}} {
    lappend kept {*}$nets
  }
}
utl::info FLW 824 "Built the trunks of the shared ports"

# The new buffers join the supply nets before they are kept from repair,
# since global_connect skips cells marked do not touch (ODB-0383)
global_connect
foreach object $kept {
  $object setDoNotTouch 1
}
