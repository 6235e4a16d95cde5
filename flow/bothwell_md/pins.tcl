# bothwell_md pins, placed after the grid so that they keep off its straps

set block [ord::get_db_block]
set tech [[ord::get_db] getTech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_left [expr {[$die xMin] / double($dbu)}]
set die_bottom [expr {[$die yMin] / double($dbu)}]
set die_top [expr {[$die yMax] / double($dbu)}]
set core_bottom [expr {[[$block getCoreArea] yMin] / double($dbu)}]
set halo $::env(MACRO_ROWS_HALO_X)

# Supply straps by layer, as {low high} intervals across their run
proc strap_intervals {block layer_name direction} {
  set dbu [$block getDbUnitsPerMicron]
  set intervals {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      continue
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne $layer_name} {
          continue
        }
        if {$direction eq "vertical"} {
          lappend intervals [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
        } else {
          lappend intervals [list [expr {[$box yMin] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
        }
      }
    }
  }
  return $intervals
}

# Tracks between low and high, every step-th one, clear of the straps
proc free_tracks {offset pitch step low high straps clearance} {
  set tracks {}
  set k [expr {int(ceil(($low - $offset) / $pitch))}]
  for {set position [expr {$offset + $k * $pitch}]} {$position <= $high} {set position [expr {$position + $pitch}]} {
    set clear 1
    foreach strap $straps {
      if {$position > [lindex $strap 0] - $clearance && $position < [lindex $strap 1] + $clearance} {
        set clear 0
        break
      }
    }
    if {$clear} {
      lappend tracks $position
    }
  }
  set chosen {}
  for {set i 0} {$i < [llength $tracks]} {incr i $step} {
    lappend chosen [lindex $tracks $i]
  }
  return $chosen
}

# Spread count positions evenly over the candidates
proc spread {candidates count what} {
  set available [llength $candidates]
  if {$available < $count} {
    utl::error FLW 911 "$what: $count pins for $available places"
  }
  set chosen {}
  for {set i 0} {$i < $count} {incr i} {
    lappend chosen [lindex $candidates [expr {int(($i + 0.5) * $available / $count)}]]
  }
  return $chosen
}

proc bus {name low high} {
  set bits {}
  for {set i $low} {$i <= $high} {incr i} {
    lappend bits "$name\[$i\]"
  }
  return $bits
}

# Channels are the gaps between the SRAM groups, west to east
set spans {}
set row_bottom $die_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend spans [list [expr {[$box xMin] / double($dbu)}] [expr {[$box xMax] / double($dbu)}]]
    set row_bottom [expr {min($row_bottom, [$box yMin] / double($dbu))}]
  }
}
set spans [lsort -real -index 0 $spans]
set channels {}
set reach [lindex $spans 0 1]
foreach span [lrange $spans 1 end] {
  lassign $span low high
  if {$low > $reach + 1.0} {
    lappend channels [list $reach $low]
  }
  set reach [expr {max($reach, $high)}]
}
if {[llength $channels] != 4} {
  utl::error FLW 912 "Found [llength $channels] SRAM channels, expected 4"
}

# Feed bits by channel, from the data flow. Beat data0 (bits 159:0) is the
# source row and data1 (bits 319:160) the reconstruction row; sample i holds
# bits 10i+9 to 10i, of which the upper eight go to the 256x128 and the lower
# two to the 256x32 of a bank.
set source_high {}
set source_low {}
set recon_high {}
set recon_low {}
for {set sample 0} {$sample < 16} {incr sample} {
  set base [expr {10 * $sample}]
  lappend source_low {*}[bus data [expr {$base}] [expr {$base + 1}]]
  lappend source_high {*}[bus data [expr {$base + 2}] [expr {$base + 9}]]
  lappend recon_low {*}[bus data [expr {160 + $base}] [expr {161 + $base}]]
  lappend recon_high {*}[bus data [expr {162 + $base}] [expr {169 + $base}]]
}
set control [concat valid [bus stripe 0 1] [bus kind 0 1] [bus addr 0 8]]
set feed [list $source_high [concat $source_low $control] $recon_high $recon_low]

set m5_straps [strap_intervals $block M5 vertical]
set m5 [$tech findLayer M5]
foreach channel $channels names $feed {
  lassign $channel low high
  set tracks [free_tracks 0.012 0.048 2 [expr {$low + $halo + 0.5}] [expr {$high - $halo - 0.5}] $m5_straps 0.06]
  foreach x [spread $tracks [llength $names] "channel [format %.1f $low]"] name $names {
    place_pin -pin_name fdi_$name -layer M5 -location [list $x $die_top] -pin_size {0.024 0.24} -force_to_die_boundary
    place_pin -pin_name fdo_$name -layer M5 -location [list $x $die_bottom] -pin_size {0.024 0.24} -force_to_die_boundary
  }
}

# West edge, north to south: candidates beside the SRAM row, the core clock
# near the middle of the band, then decisions, scan and the register port
set west {cand_valid cand_ready cand_last}
lappend west {*}[bus cand_mode 0 5] {*}[bus cand_mvx 0 5] {*}[bus cand_mvy 0 4] {*}[bus cand_rate 0 15]
lappend west {*}[bus cand_row 0 159]
lappend west clk rst_n
lappend west dec_valid dec_ready {*}[bus dec_index 0 5] {*}[bus dec_mode 0 5] {*}[bus dec_mvx 0 5] {*}[bus dec_mvy 0 4]
lappend west {*}[bus dec_cost 0 41]
lappend west scan_en
for {set chain 0} {$chain < 32} {incr chain} {
  lappend west "scan_in\[$chain\]" "scan_out\[$chain\]"
}
lappend west rclk rrst_n reg_req reg_ack reg_we {*}[bus reg_addr 0 7] {*}[bus reg_wdata 0 31] {*}[bus reg_rdata 0 31]

set band_low [expr {$core_bottom + 0.5}]
set band_high [expr {$row_bottom - $halo - 0.5}]
set m6_straps [strap_intervals $block M6 horizontal]
set slots {}
foreach y [free_tracks 0.012 0.048 3 $band_low $band_high {} 0] {
  lappend slots [list $y M4 {0.24 0.024}]
}
foreach y [free_tracks 0.016 0.064 3 $band_low $band_high $m6_straps 0.07] {
  lappend slots [list $y M6 {0.24 0.032}]
}
set slots [lsort -real -decreasing -index 0 $slots]
foreach slot [spread $slots [llength $west] "west edge"] name $west {
  lassign $slot y layer size
  place_pin -pin_name $name -layer $layer -location [list $die_left $y] -pin_size $size -force_to_die_boundary
}

# Every port must have a place by now
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    utl::error FLW 913 "Port [$bterm getName] has no place"
  }
}
