set block [ord::get_db_block]
set db [ord::get_db]
set lockup_master [$db findMaster DLLx1_ASAP7_75t_L]
# The scan outputs' port buffers are the same cell as the flow's own output
# buffers.
set port_master [$db findMaster BUFx4_ASAP7_75t_R]
foreach inst [$block getInsts] {
  if { [regexp {^output\d+$} [$inst getName]] } {
    set port_master [$inst getMaster]
    break
  }
}

set gate_master [$db findMaster AND2x2_ASAP7_75t_R]

# scan_en behind its port buffer, where it has one
set scan_enable_net [[$block findBTerm scan_en] getNet]
set port_loads [$scan_enable_net getITerms]
if { [llength $port_loads] == 1 && [string match BUF* [[[[lindex $port_loads 0] getInst] getMaster] getName]] } {
  set scan_enable_net [[[[lindex $port_loads 0] getInst] findITerm Y] getNet]
}

source $::env(OGM_FLOW_DIR)/scan_clock.tcl

proc segment_of { inst } {
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { $root ni {core register scan_clk} } {
    utl::error FLW 942 "no scan clock root for [$inst getName]"
  }
  return $root
}

proc centre { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

# nearest-neighbour walk from the register farthest from the target
proc walk { insts target } {
  if { [llength $insts] == 0 } {
    return {}
  }
  lassign $target tx ty
  set far -1
  set start 0
  set points [lmap inst $insts { centre $inst }]
  for { set i 0 } { $i < [llength $points] } { incr i } {
    lassign [lindex $points $i] x y
    set distance [expr { abs($x - $tx) + abs($y - $ty) }]
    if { $distance > $far } {
      set far $distance
      set start $i
    }
  }
  set order [list [lindex $insts $start]]
  set current [lindex $points $start]
  set insts [lreplace $insts $start $start]
  set points [lreplace $points $start $start]
  while { [llength $insts] > 0 } {
    lassign $current cx cy
    set best 0
    set nearest -1
    for { set i 0 } { $i < [llength $points] } { incr i } {
      lassign [lindex $points $i] x y
      set distance [expr { abs($x - $cx) + abs($y - $cy) }]
      if { $nearest < 0 || $distance < $nearest } {
        set nearest $distance
        set best $i
      }
    }
    lappend order [lindex $insts $best]
    set current [lindex $points $best]
    set insts [lreplace $insts $best $best]
    set points [lreplace $points $best $best]
  }
  return $order
}

# synchronizer stages
# A synchronizer's first stage must feed its second stage alone, so it is moved
# to just ahead of that stage, or to the front of the segment where the stage
# is not in it. It then never ends a segment and feeds no lockup latch.
proc keep_stages_together { order } {
  set first_stages {}
  set rest {}
  foreach inst $order {
    if { [regexp {/first_stage(\\?\[\d+\\?\])?\$} [$inst getName]] } {
      lappend first_stages $inst
    } else {
      lappend rest $inst
    }
  }
  foreach first $first_stages {
    set partner [string map {/first_stage /q} [$first getName]]
    set index [lsearch -exact [lmap inst $rest { $inst getName }] $partner]
    if { $index < 0 } {
      set index 0
    }
    set rest [linsert $rest $index $first]
  }
  return $rest
}

# partitions and their chain inputs
set slices [dict create]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "ogm_slice" } {
    regexp {(\d+)\D*$} [$inst getName] -> index
    dict set slices $index $inst
  }
}
if { [dict size $slices] != 8 } {
  utl::error FLW 943 "expected 8 ogm_slice instances, found [dict size $slices]"
}
set targets {}
for { set chain 0 } { $chain < 16 } { incr chain } {
  set slice [dict get $slices [expr { $chain / 2 }]]
  set pin [$slice findITerm "scan_in\[[expr { $chain % 2 }]\]"]
  lassign [$pin getAvgXY] found x y
  lappend targets [list $x $y]
}

# top registers by segment
set segments [dict create register {} core {} scan_clk {}]
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    dict lappend segments [segment_of $inst] $inst
  }
}
if { [dict size $segments] != 3 } {
  utl::error FLW 944 "unexpected scan clock roots: [dict keys $segments]"
}

# share of each chain
# Core registers go to the chain whose partition input is nearest, filled up
# to an even share, farthest registers first. Register-side and scan_clk
# registers are few and lie near the south pins, so they are dealt out in x.
proc deal { insts targets } {
  set count [llength $targets]
  set share [expr { ([llength $insts] + $count - 1) / $count }]
  set shares [lrepeat $count {}]
  set ranked {}
  foreach inst $insts {
    lassign [centre $inst] x y
    set distances [lmap target $targets {
      lassign $target tx ty
      expr { abs($x - $tx) + abs($y - $ty) }
    }]
    lappend ranked [list [tcl::mathfunc::min {*}$distances] $distances $inst]
  }
  foreach item [lsort -integer -decreasing -index 0 $ranked] {
    lassign $item nearest distances inst
    set order [lsort -integer -indices $distances]
    foreach chain $order {
      if { [llength [lindex $shares $chain]] < $share } {
        lset shares $chain [concat [lindex $shares $chain] [list $inst]]
        break
      }
    }
  }
  return $shares
}

proc deal_in_x { insts count } {
  set sorted [lsort -integer -index 0 [lmap inst $insts { list [lindex [centre $inst] 0] $inst }]]
  set shares [lrepeat $count {}]
  set i 0
  foreach item $sorted {
    set chain [expr { $i * $count / max(1, [llength $sorted]) }]
    lset shares $chain [concat [lindex $shares $chain] [list [lindex $item 1]]]
    incr i
  }
  return $shares
}

set core_shares [deal [dict get $segments core] $targets]
set register_shares [deal_in_x [dict get $segments register] 16]
set scan_clk_shares [deal_in_x [dict get $segments scan_clk] 16]

# stitch
# Each chain starts with its core registers, so that scan_in, which the
# functional constraints give against clk, meets a clk register first. A
# lockup latch, open while its clock is low, follows the last register of
# each segment, so the next segment, clocked later by another tree, still
# samples the old value. Its clock is that register's own clock pin net.
set lockups 0
for { set chain 0 } { $chain < 16 } { incr chain } {
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  set target [lindex $targets $chain]
  set count 0
  foreach segment [list [lindex $core_shares $chain] [lindex $register_shares $chain] \
                       [lindex $scan_clk_shares $chain]] {
    if { [llength $segment] == 0 } {
      continue
    }
    set order [keep_stages_together [walk $segment $target]]
    foreach inst $order {
      set si [$inst findITerm SI]
      $si disconnect
      $si connect $previous
      set previous [[$inst findITerm QN] getNet]
      incr count
    }

    set last [lindex $order end]
    set lockup [odb::dbInst_create $block $lockup_master scan_lockup_${chain}_$lockups]
    set lockup_net [odb::dbNet_create $block scan_lockup_${chain}_${lockups}_q]
    [$lockup findITerm D] connect $previous
    [$lockup findITerm CLK] connect [[$last findITerm CLK] getNet]
    [$lockup findITerm Q] connect $lockup_net
    lassign [$last getLocation] x y
    $lockup setLocation $x $y
    $lockup setPlacementStatus PLACED
    set previous $lockup_net
    incr lockups
  }

  # partition chain
  # The RTL ties the partitions' chain inputs low and leaves their outputs
  # open until the chains exist.
  set slice [dict get $slices [expr { $chain / 2 }]]
  set slice_in [$slice findITerm "scan_in\[[expr { $chain % 2 }]\]"]
  set slice_out [$slice findITerm "scan_out\[[expr { $chain % 2 }]\]"]
  set tie_net [$slice_in getNet]
  $slice_in disconnect

  # chain input gate
  # The RTL ties the partition's chain input low. An AND with scan_en keeps it
  # low in functional mode, so the layout still matches the RTL there.
  set gate [odb::dbInst_create $block $gate_master scan_in_gate_$chain]
  set gate_net [odb::dbNet_create $block scan_in_gate_${chain}_y]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable_net
  [$gate findITerm Y] connect $gate_net
  $slice_in connect $gate_net
  lassign [$lockup getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED

  if { $tie_net != "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }

  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 && [llength [$tie_net getITerms]] == 1 } {
    set tie [[lindex [$tie_net getITerms] 0] getInst]
    if { [string match TIE* [[$tie getMaster] getName]] } {
      odb::dbInst_destroy $tie
      odb::dbNet_destroy $tie_net
    }
  }
  set out_net [$slice_out getNet]
  if { $out_net == "NULL" } {
    set out_net [odb::dbNet_create $block "scan_out\[$chain\]"]
    $slice_out connect $out_net
  }

  # port buffer
  # The flow buffers the ports before the chains exist, so each scan output
  # gets its buffer here, at its pin, as the other outputs have theirs. The
  # first routed top had none, and the partition's pin drove up to 1 mm of
  # wire to the port with 2.2 ns of slew (runs/top_route.rst).
  set port_buffer [odb::dbInst_create $block $port_master scan_out_buffer_$chain]
  set port_net [odb::dbNet_create $block scan_out_port_$chain]
  [$port_buffer findITerm A] connect $out_net
  [$port_buffer findITerm Y] connect $port_net
  $scan_out connect $port_net
  set pin_box [$scan_out getBBox]
  set core [$block getCoreArea]
  set x [expr { min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin]), [$core xMax] - [$port_master getWidth]) }]
  set y [expr { min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin]), [$core yMax] - [$port_master getHeight]) }]
  $port_buffer setLocation $x $y
  $port_buffer setPlacementStatus PLACED

  puts "ogm scan chain $chain: $count top registers, then [$slice getName] scan_in\[[expr { $chain % 2 }]\]"
}
puts "ogm scan chains: 16 chains, $lockups lockup latches"
