# Clock tree helpers of the tree step

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# A leaf net belongs to the free (ungated) tree when only clock buffers lie
# between it and the clock port
proc ungated_leaf {net port} {
  for {set depth 0} {$depth < 40} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [expr {[$bterm getName] eq $port}]
    }
    set driver [driver_of $net]
    if {$driver eq "NULL"} {
      return 0
    }
    set master [[[$driver getInst] getMaster] getName]
    if {![regexp {^(BUF|CKINV|INV|HB)} $master]} {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

proc register_arrival {pins} {
  set sum 0.0
  set count 0
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival ne "INF"} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  return [expr {$count ? $sum / $count : ""}]
}

proc delay_ahead {block master iterm name} {
  set net [odb::dbNet_create $block "${name}_net"]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $master $name]
  [$buffer findITerm A] connect [$iterm getNet]
  [$buffer findITerm Y] connect $net
  $iterm disconnect
  $iterm connect $net
  lassign [[$iterm getInst] getLocation] x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
