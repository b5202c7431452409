source $::env(SLICE_FLOW_DIR)/scan_enable.tcl
source $::env(SLICE_FLOW_DIR)/timing_report.tcl

set block [ord::get_db_block]

# leaf buffers at their registers
# Copies of a register tree leaf (clkbuf_LEVEL_N__f_NET) join the nearest leaf
# of the same level.
source $::env(COMMON_FLOW_DIR)/clock_leaves.tcl
split_clock_leaves $block {{^clkbuf_(\d+)_\d+__f_(.+)$} {clkbuf_%s_*__f_%s}} ogm_slice

# branch buffers far from all their loads
# Where every load of a branch buffer of the register tree lies more than
# 40 um away (the east pin registers of the first routed partition, about
# 80 um from their branch point), each load had its own long wire and the
# leaves there ended 60 ps after the rest. Such a buffer moves to the middle
# of its loads, so one wire reaches them and each load's stub is short.
foreach inst [$block getInsts] {
  if { ![regexp {^clkbuf_\d+_\d+_\d+_clk_regs$} [$inst getName]] } {
    continue
  }
  lassign [$inst getLocation] driver_x driver_y
  set loads {}
  set near 0
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend loads [list $x $y]
    if { abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 40.0] } {
      set near 1
    }
  }
  if { $near || [llength $loads] == 0 } {
    continue
  }
  lassign [clock_middle $loads] x y
  $inst setLocation $x $y
  puts [format "ogm_slice branch buffer %s: moved %.1f um to the middle of its %d loads" \
    [$inst getName] [ord::dbu_to_microns [expr { abs($x - $driver_x) + abs($y - $driver_y) }]] \
    [llength $loads]]
}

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

# register tree trunk
# The tree is balanced on placement estimates, and the sparse pin registers
# on the root clock, which sign-off holds to within 50 ps of the mean
# arrival, land early or late by the run. In the first routed partition they
# were early, and one buffer ahead of the register tree's root (about 24 ps
# slow, 13 ps fast) took most of it; in the run after the east branch moved
# they were 15 to 65 ps late with it (runs/slice_route.rst). The buffer goes
# in only where the pin registers' range, midway between the corners, lies
# more than half its delay before the mean.
proc slice_pin_midrange { } {
  set ranges [dict create]
  foreach entry [slice_pin_register_offsets] {
    lassign $entry pin corner offset
    if { ![dict exists $ranges $corner] } {
      dict set ranges $corner [list $offset $offset]
    }
    lassign [dict get $ranges $corner] low high
    dict set ranges $corner [list [expr { min($low, $offset) }] [expr { max($high, $offset) }]]
  }
  set sum 0.0
  dict for {corner range} $ranges {
    set sum [expr { $sum + ([lindex $range 0] + [lindex $range 1]) / 2.0 }]
  }
  return [expr { $sum / [dict size $ranges] }]
}

set midrange [slice_pin_midrange]
if { $midrange < -9.0 } {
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
  global_connect
  estimate_parasitics -placement
  puts [format "ogm_slice trunk: pin registers centred %.1f ps about the mean, trim buffer added" $midrange]
} else {
  puts [format "ogm_slice trunk: pin registers centred %.1f ps about the mean, no trim buffer" $midrange]
}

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
