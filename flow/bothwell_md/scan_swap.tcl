# Scan flops: every DFFHQN becomes the SDFH of the same drive and Vt, except
# the synchronizers' stages. Chains are stitched after global placement; until
# then each flop shifts from its own output.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]
set here [file dirname [info script]]

set synchronizers [exec $::env(PYTHON_EXE) $here/units.py --synchronizers $::env(RESULTS_DIR)/1_2_yosys.v]
if {[llength $synchronizers] < 2} {
  utl::error FLW 921 "No synchronizers found in the netlist"
}

proc in_synchronizer {name paths} {
  foreach path $paths {
    if {[string first "$path/" $name] == 0} {
      return 1
    }
  }
  return 0
}

set swapped 0
set kept 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(L|R|SL)$} $master -> drive vt]} {
    if {[regexp {^(DFF|DHL|DLL|SDF)} $master] && ![in_synchronizer $name $synchronizers]} {
      utl::error FLW 922 "$name: $master has no scan twin"
    }
    continue
  }
  if {[in_synchronizer $name $synchronizers]} {
    incr kept
    continue
  }
  set data [[$inst findITerm D] getNet]
  set clock [[$inst findITerm CLK] getNet]
  set output [[$inst findITerm QN] getNet]
  set scan [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] ${name}.scan]
  odb::dbInst_destroy $inst
  $scan rename $name
  [$scan findITerm D] connect $data
  [$scan findITerm CLK] connect $clock
  [$scan findITerm QN] connect $output
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect $output
  incr swapped
}
utl::info FLW 923 "Swapped $swapped flops to SDFH, kept $kept synchronizer stages"

# Inferred clock gates come out of synthesis with their test enable tied low
set joined 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable [$inst findITerm SE]
  set tied 0
  foreach iterm [[$enable getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match TIE* [[[$iterm getInst] getMaster] getName]]} {
      set tied 1
    }
  }
  if {$tied} {
    $enable disconnect
    $enable connect $scan_enable
    incr joined
  }
}
utl::info FLW 924 "Joined the test enable of $joined inferred clock gates to scan_en"

# Tie cells left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getITermCount] == 1 && [$net getBTermCount] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}

# The exceptions that named the old flops lost them, so the constraints are
# read again from the copy that synthesis wrote. Names are unchanged.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
