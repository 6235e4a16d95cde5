# Clock tree set-up: wire model, then the lower two levels of the tree built by hand

# The platform's clock wire estimate is 51 ohm/um. The tree is routed on M5,
# which has 19, so the builder is told so to avoid oversizing the trunk.
set_wire_rc -clock -layer M5

set block [ord::get_db_block]
set limit $::env(CLOCK_GATE_SINKS)
set stage_master [[ord::get_db] findMaster $::env(CLOCK_STAGE_BUFFER)]
set leaf_master [[ord::get_db] findMaster $::env(CLOCK_LEAF_BUFFER)]

# Every sink of the tree sits exactly two cells below the builder's tree: a
# stage cell, which is a clock gate copy or a buffer of matching delay, and a
# leaf buffer that drives at most CLOCK_GATE_SINKS registers near it. The
# builder then sees only stage inputs, all with the same cells below them, and
# balances them without the delay chain that it puts in front of a free
# register tree to match gated branches.

# Groups of at most the limit by recursive bisection at the median of the
# longer side, until no group is over the limit or wider than the span
proc split_by_location {members limit span} {
  set xs {}
  set ys {}
  foreach member $members {
    lassign [lindex $member 1] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set width [expr {max([lindex $xs end] - [lindex $xs 0], [lindex $ys end] - [lindex $ys 0])}]
  if {[llength $members] <= $limit && ($width <= $span || [llength $members] == 1)} {
    return [list $members]
  }
  set axis [expr {[lindex $xs end] - [lindex $xs 0] >= [lindex $ys end] - [lindex $ys 0] ? 0 : 1}]
  set sorted [lsort -integer -index [list 1 $axis] $members]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
            [split_by_location [lrange $sorted $half end] $limit $span]]
}

proc centre_of {members} {
  set sum_x 0.0
  set sum_y 0.0
  foreach member $members {
    lassign [lindex $member 1] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $members]}] [expr {$sum_y / [llength $members]}]]
}

proc new_clock_net {block name} {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

proc place_at {inst x y} {
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
}

# A leaf buffer between a stage net and its sinks
proc add_leaf {block master stage_net sinks x y name} {
  set net [new_clock_net $block "${name}_net"]
  set leaf [odb::dbInst_create $block $master $name]
  [$leaf findITerm A] connect $stage_net
  [$leaf findITerm Y] connect $net
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $net
  }
  place_at $leaf $x $y
}

# Port registers

# Registers that a data input reaches, or that reach a data output, through
# logic only. They get clusters of their own, so that their arrival can be
# held to the mean that the port budgets count from.
set data_inputs [get_ports {fdi_* cand_* dec_ready reg_req reg_we reg_addr* reg_wdata*}]
set data_outputs [get_ports {fdo_* cand_ready dec_valid dec_index* dec_mode* dec_mvx* dec_mvy* dec_cost* reg_ack reg_rdata*}]
set port_registers [dict create]
foreach pin [get_fanout -from $data_inputs -endpoints_only -flat] {
  if {[get_cells -quiet -of_objects $pin] ne ""} {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
}
foreach pin [get_fanin -to $data_outputs -startpoints_only -flat] {
  if {[get_cells -quiet -of_objects $pin] ne ""} {
    dict set port_registers [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName] 1
  }
}
utl::info FLW 940 "[dict size $port_registers] port registers"
set ::port_leaves [dict create]

# Sinks of a net split into port and core registers, each split by location
proc sink_groups {net limit port_registers} {
  set span [expr {round($::env(CLOCK_CLUSTER_SPAN) * [[ord::get_db_block] getDbUnitsPerMicron])}]
  set sets [dict create port {} core {}]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$iterm isOutputSignal] || [[$iterm getMTerm] getName] ne "CLK" || ![$master isSequential]
        || [string match ICG* [$master getName]]} {
      continue
    }
    set kind [expr {[dict exists $port_registers [$inst getName]] ? "port" : "core"}]
    dict lappend sets $kind [list $iterm [$inst getLocation]]
  }
  set result {}
  dict for {kind members} $sets {
    if {$members eq ""} {
      continue
    }
    foreach group [split_by_location $members $limit $span] {
      set sinks {}
      foreach member $group {
        lappend sinks [lindex $member 0]
      }
      lappend result [list $kind $sinks [centre_of $group]]
    }
  }
  return $result
}

# SRAM clock pins

# Each SRAM clock pin (25 fF, as much as 40 flops) gets a stage buffer and a
# leaf buffer of its own beside the pin, so that it arrives with the registers.
set count 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  regsub {_u_macro$} [string map {/ _} [$inst getName]] {} name
  set stage_net [new_clock_net $block "clock_stage_${name}_net"]
  set stage [odb::dbInst_create $block $stage_master "clock_stage_$name"]
  [$stage findITerm A] connect [$pin getNet]
  [$stage findITerm Y] connect $stage_net
  place_at $stage [expr {$x - 3000}] $y
  add_leaf $block $leaf_master $stage_net [list $pin] [expr {$x - 1500}] $y "clock_leaf_$name"
  incr count
}
utl::info FLW 941 "Gave $count SRAM clock pins a stage and a leaf buffer"

# Clock gates

# Each gate is copied so that every copy serves one group. The copies share
# the gate's enables, so they gate exactly as the original, and each copy
# drives one leaf buffer at its group's centre.
set gates 0
set copies 0
foreach gate [$block getInsts] {
  if {![string match ICG* [[$gate getMaster] getName]]} {
    continue
  }
  set gated_net [[$gate findITerm GCLK] getNet]
  set groups [sink_groups $gated_net $limit $port_registers]
  set index 0
  foreach group $groups {
    lassign $group kind sinks centre
    lassign $centre x y
    if {$index == 0} {
      set copy $gate
      set net $gated_net
    } else {
      set copy [odb::dbInst_create $block [$gate getMaster] "[$gate getName]_copy$index"]
      foreach pin {CLK ENA SE} {
        [$copy findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [new_clock_net $block "[$gated_net getName]_copy$index"]
      [$copy findITerm GCLK] connect $net
      incr copies
    }
    place_at $copy $x $y
    regsub -all {[][/\\.]+} [$copy getName] _ name
    add_leaf $block $leaf_master $net $sinks $x $y "clock_leaf_$name"
    if {$kind eq "port"} {
      dict set ::port_leaves "clock_leaf_$name" 1
    }
    incr index
  }
  incr gates
}
utl::info FLW 948 "Added $copies copies of $gates clock gates, at most $limit registers a leaf"

# Free registers

# Registers on a clock port's own net get a stage buffer in place of a gate
set stages 0
foreach port {clk rclk} {
  set net [[$block findBTerm $port] getNet]
  set index 0
  foreach group [sink_groups $net $limit $port_registers] {
    lassign $group kind sinks centre
    lassign $centre x y
    set name "clock_stage_${port}_$kind$index"
    set stage_net [new_clock_net $block "${name}_net"]
    set stage [odb::dbInst_create $block $stage_master $name]
    [$stage findITerm A] connect $net
    [$stage findITerm Y] connect $stage_net
    place_at $stage $x $y
    add_leaf $block $leaf_master $stage_net $sinks $x $y "clock_leaf_${port}_$kind$index"
    if {$kind eq "port"} {
      dict set ::port_leaves "clock_leaf_${port}_$kind$index" 1
    }
    incr index
    incr stages
  }
}
utl::info FLW 949 "Added $stages stage buffers for free registers"
utl::info FLW 939 "[dict size $::port_leaves] leaves serve port registers"

# Trunk and H-tree

# The clk tree above the stage cells is an H-tree of our own: a buffer at
# the centre of the core, then at each level a buffer at the centre of each
# half of its parent's box, split across the longer side. Every stage input
# hangs on the tap of the box that holds it, so each path from the root has
# the same number of buffers and wire lengths that match level by level.
proc split_box {box} {
  lassign $box x0 y0 x1 y1
  if {$x1 - $x0 >= $y1 - $y0} {
    set middle [expr {($x0 + $x1) / 2}]
    return [list [list $x0 $y0 $middle $y1] [list $middle $y0 $x1 $y1]]
  }
  set middle [expr {($y0 + $y1) / 2}]
  return [list [list $x0 $y0 $x1 $middle] [list $x0 $middle $x1 $y1]]
}

proc inside {point box} {
  lassign $point x y
  lassign $box x0 y0 x1 y1
  return [expr {$x >= $x0 && $x < $x1 && $y >= $y0 && $y < $y1}]
}

# Builds the node of one box and those below it, skipping boxes without a
# stage input. A buffer stands at every CLOCK_TREE_STEP-th level; a level
# between drives on through its parent's net. The last level's boxes are
# returned as lists of the net that feeds them and their stage inputs.
proc build_tree {block master input_net box level name loads} {
  if {$level == $::env(CLOCK_TREE_DEPTH)} {
    return [list [list $input_net $name $loads]]
  }
  lassign $box x0 y0 x1 y1
  set net $input_net
  if {$level % $::env(CLOCK_TREE_STEP) == 0} {
    set buffer [odb::dbInst_create $block $master $name]
    set net [new_clock_net $block "${name}_net"]
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $net
    place_at $buffer [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
  }
  set boxes {}
  set half 0
  foreach child [split_box $box] {
    set inside_loads {}
    foreach load $loads {
      if {[inside [lindex $load 1] $child]} {
        lappend inside_loads $load
      }
    }
    if {$inside_loads ne ""} {
      set boxes [concat $boxes [build_tree $block $master $net $child [expr {$level + 1}] ${name}_$half $inside_loads]]
    }
    incr half
  }
  return $boxes
}

set port [$block findBTerm clk]
set net [$port getNet]
set tree_master [[ord::get_db] findMaster $::env(CLOCK_TREE_BUFFER)]
set loads {}
foreach iterm [$net getITerms] {
  lappend loads [list $iterm [[$iterm getInst] getLocation]]
}
set core [$block getCoreArea]
set core_box [list [$core xMin] [$core yMin] [expr {[$core xMax] + 1}] [expr {[$core yMax] + 1}]]
foreach load $loads {
  if {![inside [lindex $load 1] $core_box]} {
    utl::error FLW 944 "[[[lindex $load 0] getInst] getName] lies outside the core"
  }
}

# A buffer beside the clk pin drives the trunk to the centre
set root_net [new_clock_net $block clk_root]
set root [odb::dbInst_create $block $tree_master clock_root]
[$root findITerm A] connect $net
[$root findITerm Y] connect $root_net
set box [lindex [[lindex [$port getBPins] 0] getBoxes] 0]
place_at $root [expr {[$box xMax] + 1000}] [$box yMin]

# Taps: the stage inputs of each last-level box in groups of at most
# CLOCK_TAP_LOADS, each with a tap buffer at its centre, so that no tap
# drives a crowd of gates in an SRAM channel and every tap sits by its loads
set boxes [build_tree $block $tree_master $root_net $core_box 0 clock_tree $loads]
set taps 0
foreach entry $boxes {
  lassign $entry input_net name box_loads
  set index 0
  foreach group [split_by_location $box_loads $::env(CLOCK_TAP_LOADS) [expr {[$core dx] + [$core dy]}]] {
    set net [new_clock_net $block "${name}_tap${index}_net"]
    set tap [odb::dbInst_create $block $tree_master "${name}_tap$index"]
    [$tap findITerm A] connect $input_net
    [$tap findITerm Y] connect $net
    lassign [centre_of $group] x y
    place_at $tap $x $y
    foreach load $group {
      set iterm [lindex $load 0]
      $iterm disconnect
      $iterm connect $net
    }
    incr index
    incr taps
  }
}
utl::info FLW 945 "H-tree of depth $::env(CLOCK_TREE_DEPTH): [llength $boxes] boxes, $taps taps for [llength $loads] stage inputs"
global_connect
detailed_placement
