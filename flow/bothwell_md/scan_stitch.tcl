# Scan chains by location, one clock domain each. Synchronizer stages stay
# plain flops and never join a chain.

set block [ord::get_db_block]
set chains_clk $::env(SCAN_CHAINS_CLK)
set chain_limit $::env(SCAN_CHAIN_MAX_FLOPS)

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# The clock port behind a flop, through clock gates and buffers
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|HB|INV|CKINV)} $master]} {
      set net [[$inst findITerm A] getNet]
    } else {
      break
    }
  }
  utl::error FLW 931 "No clock port found behind [[$iterm getInst] getName]"
}

# The net that a chain starts from, after a port buffer if there is one
proc scan_source {block port} {
  set net [[$block findBTerm $port] getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "A"} {
      return [[$inst findITerm Y] getNet]
    }
  }
  return $net
}

# Join a chain's last output to its scan_out port through a port buffer. The
# RTL ties scan_out low, so the port may still hang on a tie cell.
proc scan_sink {block chain net} {
  set bterm [$block findBTerm "scan_out\[$chain\]"]
  set port_net [$bterm getNet]
  set driver [driver_of $port_net]
  if {$driver ne "NULL" && [string match BUF* [[[$driver getInst] getMaster] getName]]} {
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    $input connect $net
  } else {
    set tie_net $port_net
    $bterm disconnect
    set port_net [odb::dbNet_create $block "scan_out_$chain"]
    $bterm connect $port_net
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_L] "scan_out_buffer_$chain"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set core [$block getCoreArea]
    $buffer setLocation [$core xMin] [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - 1000)}]
    $buffer setPlacementStatus PLACED
  }
  set tie [driver_of $tie_net]
  if {$tie ne "NULL" && [string match TIE* [[[$tie getInst] getMaster] getName]]
      && [$tie_net getITermCount] == 1 && [$tie_net getBTermCount] == 0} {
    odb::dbInst_destroy [$tie getInst]
    odb::dbNet_destroy $tie_net
  }
}

# Flops by clock domain, with their places
set domains [dict create clk {} rclk {}]
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 932 "[$inst getName] is clocked from $port"
  }
  lassign [$inst getLocation] x y
  dict lappend domains $port [list $x $y $inst]
}

# A strip's flops run east along its upper half and back west along its lower
# half, so that both ends of the chain lie near the west edge
proc strip_order {flops} {
  set flops [lsort -integer -decreasing -index 1 $flops]
  set half [expr {([llength $flops] + 1) / 2}]
  set upper [lsort -integer -increasing -index 0 [lrange $flops 0 [expr {$half - 1}]]]
  set lower [lsort -integer -decreasing -index 0 [lrange $flops $half end]]
  return [concat $upper $lower]
}

proc stitch {block chain flops limit} {
  if {[llength $flops] > $limit} {
    utl::error FLW 933 "Chain $chain has [llength $flops] flops, over $limit"
  }
  set previous [scan_source $block "scan_in\[$chain\]"]
  foreach flop $flops {
    set inst [lindex $flop 2]
    set input [$inst findITerm SI]
    $input disconnect
    $input connect $previous
    set previous [[$inst findITerm QN] getNet]
  }
  scan_sink $block $chain $previous
}

# Core clock: strips from north to south, chain 0 northmost
set core [lsort -integer -decreasing -index 1 [dict get $domains clk]]
set count [llength $core]
if {$count > $chains_clk * $chain_limit} {
  utl::error FLW 934 "$count core flops do not fit $chains_clk chains of $chain_limit"
}
for {set chain 0} {$chain < $chains_clk} {incr chain} {
  set first [expr {$chain * $count / $chains_clk}]
  set last [expr {($chain + 1) * $count / $chains_clk - 1}]
  stitch $block $chain [strip_order [lrange $core $first $last]] $chain_limit
}

# Register clock: one chain
stitch $block $chains_clk [strip_order [dict get $domains rclk]] $chain_limit

utl::info FLW 935 "Stitched $count flops on clk into $chains_clk chains and [llength [dict get $domains rclk]] on rclk into one"

# Port buffers, repair buffers and the new scan buffers join the supply nets
global_connect
