source $::env(SLICE_FLOW_DIR)/scan_enable.tcl
source $::env(SLICE_FLOW_DIR)/timing_report.tcl

set block [ord::get_db_block]

# leaf buffers at their registers
# The top of the tree is H-shaped, and for the sparse registers on the root
# clock (mostly pin registers) it leaves some leaf buffers at branch points up
# to 90 um from their registers, or gives one buffer registers 85 um apart.
# After routing their clock pins saw up to 110 ps of slew at the typical
# corner, where sign-off allows 60. Each leaf's registers are split into
# groups no wider than 24 um, every group gets its own copy of the leaf
# buffer in its middle, and the tree's dummy loads stay with the first.
proc slice_sink_groups { sinks } {
  set limit [ord::microns_to_dbu 24.0]
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { max($width, $height) <= $limit } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  return [concat [slice_sink_groups [lrange $sorted 0 [expr { $cut - 1 }]]] \
    [slice_sink_groups [lrange $sorted $cut end]]]
}

proc slice_middle { sinks } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver ""
  set dummies {}
  set sinks {}
  set leaf 1
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { [$iterm isOutputSignal] } {
      set driver $inst
    } elseif { [string match clkload* [$inst getName]] } {
      lappend dummies $inst
    } elseif { [[$iterm getMTerm] getName] == "CLK" } {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    } else {
      set leaf 0
    }
  }
  if { !$leaf || $driver == "" || [llength $sinks] == 0 || ![string match clkbuf* [$driver getName]] } {
    continue
  }
  set groups [slice_sink_groups $sinks]
  lassign [$driver getLocation] driver_x driver_y
  lassign [slice_middle [lindex $groups 0]] x y
  if { [llength $groups] == 1 && abs($x - $driver_x) + abs($y - $driver_y) < [ord::microns_to_dbu 10.0] } {
    continue
  }
  foreach inst [concat [list $driver] $dummies] {
    $inst setLocation $x $y
  }
  set input_net [[$driver findITerm A] getNet]
  set copy 0
  foreach group [lrange $groups 1 end] {
    incr copy
    set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split_$copy]
    set group_net [odb::dbNet_create $block [$net getName]_split_$copy]
    $group_net setSigType CLOCK
    [$buffer findITerm A] connect $input_net
    [$buffer findITerm Y] connect $group_net
    foreach sink $group {
      [lindex $sink 2] disconnect
      [lindex $sink 2] connect $group_net
    }
    lassign [slice_middle $group] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
  }
  puts [format "ogm_slice leaf buffer %s: %d registers in %d groups" [$driver getName] \
    [llength $sinks] [llength $groups]]
}

# register tree trunk
# The tree is balanced on placement estimates. After routing, the gated
# branches (warp, integration, macros) arrived 28 to 37 ps later at the slow
# corner, and 22 to 29 ps at the fast one, than the registers on the root
# clock, which are mostly the pin registers that sign-off holds to the mean
# arrival. One buffer ahead of the register tree's root, about 24 ps slow and
# 13 ps fast, takes up most of it.
set trunk_net [$block findNet clk_regs]
if { $trunk_net == "NULL" } {
  utl::error FLW 970 "the tree has no register trunk clk_regs"
}
set root_buffer [[$trunk_net getFirstOutput] getInst]
set root_input [$root_buffer findITerm A]
set source_net [$root_input getNet]
set trim_buffer [odb::dbInst_create $block [$root_buffer getMaster] clock_regs_trim]
set trim_net [odb::dbNet_create $block clk_regs_trim]
$trim_net setSigType CLOCK
$root_input disconnect
[$trim_buffer findITerm A] connect $source_net
[$trim_buffer findITerm Y] connect $trim_net
$root_input connect $trim_net
lassign [$root_buffer getLocation] x y
$trim_buffer setLocation $x $y
$trim_buffer setPlacementStatus PLACED
detailed_placement

# tree buffers' supply
global_connect

# port budgets against the built tree
# The delays read before the tree have no reference pin, and OpenSTA would
# keep them beside the new ones, so they are removed first.
unset_input_delay [all_inputs -no_clocks]
unset_output_delay [all_outputs]
set ::clock_tree_built 1
source $::env(SLICE_SDC_FILE)
estimate_parasitics -placement

slice_report_timing "clock tree"

# repair at both corners
slice_free_scan_enable
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
slice_hold_scan_enable

estimate_parasitics -placement
slice_report_timing "clock tree repaired"
