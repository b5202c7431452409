# ECO pass 3, functional side: output repeaters and shift-mode hold buffers
#
# The second pass's layout missed the scan_out[5] output budget by 8 ps at
# SS. The chain from u_slice2's scan_out[1] to that port runs through four
# repeaters that the flow's long-wire repair had put wherever the partitions
# left room: east along the spine, back west, south through the next
# channel and west again along the die's edge, about 450 um where the spine
# and the channel beside the port give 310 um. This session spreads the
# repeaters of such a chain, from a partition output to an output port with
# little setup slack, evenly along that shorter route. Then it puts hold
# buffers in front of the pins that shift_hold.tcl listed, where the pin's
# functional setup slack leaves room for them. Nothing else is repaired.
#
# Only the nets on the moved and new cells lose their wires, and the flow's
# detailed route leaves the other wires in place, but for repairs near the
# changes. A run that took every wire off, as the earlier passes do, routed
# every net afresh, the clock nets too, and sign-off then found 29 endpoints
# short of functional hold at FF (by up to 10.6 ps) and u_xform/dx short of
# setup by 13.0 ps.
#
# Input: ECO_INPUT (the routed database of pass 2), with the extraction and
# the list that shift_hold.tcl wrote from it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_pass3.spef
}
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set moved {}

source $::env(OGM_FLOW_DIR)/channels.tcl
set lines [channel_lines $block]

# output repeater chains
set slack_limit 20.0
set detour_limit 1.2
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] != "OUTPUT" } {
    continue
  }
  set found [channel_output_chain $bterm]
  if { $found == {} || [llength [lindex $found 1]] < 2 } {
    continue
  }
  lassign $found driver chain
  set port [$bterm getName]
  set slack [get_property [get_ports $port] slack_max]
  set now [list [channel_centre [$driver getBBox]]]
  foreach inst $chain {
    lappend now [channel_centre [$inst getBBox]]
  }
  lappend now [channel_centre [$bterm getBBox]]
  set best [channel_route $lines [channel_centre [$driver getBBox]] [channel_centre [$bterm getBBox]]]
  set ratio [expr { double([channel_length $now]) / [channel_length $best] }]
  puts [format "ogm boundary eco: %s from %s, %d repeaters, slack %.1f ps, %.0f um against %.0f um" \
    $port [[$driver getInst] getName] [llength $chain] $slack \
    [expr { [channel_length $now] / 1000.0 }] [expr { [channel_length $best] / 1000.0 }]]
  if { $slack >= $slack_limit || $ratio < $detour_limit } {
    continue
  }
  # the port's own buffer stays at the port
  set count [llength $chain]
  set length [channel_length $best]
  for { set i 0 } { $i < $count - 1 } { incr i } {
    set inst [lindex $chain $i]
    lassign [channel_along $best [expr { ($i + 1) * $length / $count }]] x y
    set master [$inst getMaster]
    $inst setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $inst setPlacementStatus PLACED
    lappend moved $inst
    puts [format "ogm boundary eco:   %s to (%.1f, %.1f)" [$inst getName] [expr { $x / 1000.0 }] [expr { $y / 1000.0 }]]
  }
}

# hold buffers for shift mode
# One BUFx2 gives at least 8 ps at FF and 18 ps at SS on a short net, and
# costs up to 30 ps of functional setup at SS.
set hold_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set gain [dict create slow 18.0 fast 8.0]
set cost 30.0
set setup_margin 10.0
set needs {}
set file [open $::env(RESULTS_DIR)/eco_shift_hold_pass3.tsv]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name inst mterm corner slack margin
  set count [expr { int(ceil(($margin - $slack) / [dict get $gain $corner])) }]
  if { ![dict exists $needs $name] || [lindex [dict get $needs $name] 2] < $count } {
    dict set needs $name [list $inst $mterm $count]
  }
}
close $file
set added 0
dict for {name need} $needs {
  lassign $need inst_name mterm count
  set setup [get_property [get_pins $name] slack_max]
  if { $setup < $count * $cost + $setup_margin } {
    puts [format "ogm boundary eco: %s needs %d hold buffers, left alone with %.1f ps of setup" $name $count $setup]
    continue
  }
  set inst [$block findInst $inst_name]
  set iterm [$inst findITerm $mterm]
  set net [$iterm getNet]
  lassign [$inst getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    set buffer [odb::dbInst_create $block $hold_master "eco_hold_$added"]
    set buffer_net [odb::dbNet_create $block "eco_hold_${added}_net"]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend moved $buffer
    set net $buffer_net
    incr added
  }
  $iterm disconnect
  $iterm connect $net
  puts [format "ogm boundary eco: %s, %d hold buffers, %.1f ps of setup before" $name $count $setup]
}

eco_legalize $moved

# only the nets on moved or new cells are routed again
set changed {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
puts "ogm boundary eco: [dict size $changed] nets to route again"
eco_global_route pass3 [dict values $changed]
estimate_parasitics -global_routing
check_placement

# the timing that the global routes give, for the log
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -to [get_ports scan_out*] -group_path_count 5 -format end
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
