# ECO pass 5: hold at the port registers' inputs, from their clock
#
# The four-pass ECO on the layout of the flow of 4922c64 left sign-off's hold
# misses at the odometry port registers' inputs only: odom_data into
# odom_word (func FF -11.9 ps, shift FF -22.6 ps) and odom_valid into
# odom_event (shift SS -15.2 ps). A probe of that routed database on
# sign-off's extraction found the cause of the odom_word misses in their
# clock: their five leaves at the die's east edge hang at the end of a
# 140 um wire, mostly on M4, from the buffer that feeds them, and that wire
# takes 51.7 ps at SS and at FF alike while the tree's cells are about 1.7
# times slower at SS. The clock passes balance the leaves at SS, so these
# came 21 ps after the mean at SS and 32 ps after it at FF. The odom_event
# register's leaf sits behind two delay buffers of the second clock pass,
# 17 ps after the mean at SS.
#
# Hold buffers on those inputs cost about 2.7 ps of setup at SS for each
# picosecond of hold at FF (a scratch fifth pass with three BUFx2 on each
# odom_word input met hold and missed setup by 20.7 ps), where the inputs
# have 59 ps of setup. An earlier clock costs less: a leaf's cell delay
# 1.7 ps at SS for each picosecond at FF, and a shorter wire delay the same
# at both corners. So this pass works on the clock of each port register
# that misses hold in either mode:
#   - a leaf behind delay buffers of the clock passes loses as many of them
#     as its hold need asks for, within its registers' setup room and the
#     hold room of the paths that they launch to registers on other leaves;
#   - any other leaf gets a wider wire and a faster master: its input net,
#     where it runs more than 100 um from its driver, a non-default rule of
#     wider wires at twice the spacing (below), and then the buffer master
#     that the timer, on the extracted wires, finds to bring it earliest
#     within its setup room less the rule's expected gain. In the timer on
#     that database, the five east leaves as BUFx6f_ASAP7_75t_SL came 9.8 ps
#     earlier at FF and 21.4 ps at SS.
# Only the nets on the changed cells and the nets given the rule lose their
# wires, as in passes 3 and 4.
#
# Input: ECO_INPUT (the routed database of pass 4), with the extraction and
# the shift-mode list that shift_hold.tcl (ECO_ROUND=pass5) wrote from it.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/6_0_eco_pass5.spef
}
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set margin 5.0
set setup_margin 10.0
# the paths that a moved leaf's registers launch keep this much hold: the
# move is measured, and only the leaf's input wire is routed again
set launch_margin 2.0
# one delay buffer of the clock passes (BUFx8 into one BUFx8), ps
set stage [dict create slow 24.0 fast 14.0]
# leaf masters that the timer tries
set candidates {BUFx8_ASAP7_75t_L BUFx6f_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx10_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL}
# a leaf's input wire longer than this gets the rule
set long_wire [ord::microns_to_dbu 100.0]
# The rule: two and a half times the minimum width on M4 to M7, twice on M2
# and M3, and twice the spacing everywhere. The deck forbids widths of an
# even multiple of the minimum on M4 to M7 (M4.W.3 to M7.W.3): a trial at
# double width gave ten markers at the wire's ends. At one and a half times
# the vias' landing pads stood out of the wire and the router left
# rectangle-only and enclosure violations that it did not clear; at three
# times the east wire found no room on M4 and ran on M2 and M3, and the
# leaves gained nothing. Two and a half times keeps the pads inside the
# wire and blocks the same neighbouring tracks as double width. The
# double-width trial took the east wire from 51.7 to 25.4 ps at SS and
# 26.0 ps at FF, so about 30 ps of a leaf's setup room at SS is kept for
# the rule before a master is chosen.
set rule_gain 30.0

set port_registers {}
foreach inst [eco_port_registers] {
  dict set port_registers [$inst getName] 1
}

# {leaf {pins} {corner need}}: the hold need of each port register's D pin
# below the margin, in either mode, by the leaf that clocks it
set needs {}
proc eco_add_need { inst_name pin_name corner slack } {
  if { ![dict exists $::port_registers $inst_name] } {
    return
  }
  set inst [$::block findInst $inst_name]
  set leaf [[[[$inst findITerm CLK] getNet] getFirstOutput] getInst]
  set need [expr { $::margin - $slack }]
  set name [$leaf getName]
  if { ![dict exists $::needs $name] } {
    dict set ::needs $name [dict create pins {} slow 0.0 fast 0.0]
  }
  set entry [dict get $::needs $name]
  if { [lsearch -exact [dict get $entry pins] $pin_name] < 0 } {
    dict lappend entry pins $pin_name
  }
  dict set entry $corner [expr { max([dict get $entry $corner], $need) }]
  dict set ::needs $name $entry
}
foreach corner $::env(CORNERS) {
  foreach end [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
                 -endpoint_path_count 1 -slack_max $margin] {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if { [$pin is_top_level_port] || ![regexp {/D$} $name] } {
      continue
    }
    eco_add_need [[sta::sta_to_db_inst [$pin instance]] getName] $name $corner [get_property $end slack]
  }
}
set file [open $::env(RESULTS_DIR)/eco_shift_hold_pass5.tsv]
while { [gets $file line] >= 0 } {
  lassign [split $line \t] name inst mterm corner slack
  if { $mterm eq "D" } {
    eco_add_need $inst $name $corner $slack
  }
}
close $file

# the registers on a leaf, and the room that their setup and the hold of
# the paths they launch leave for an earlier clock; a path captured on the
# same leaf keeps its hold, since both ends move
proc eco_leaf_room { leaf } {
  set setup 1e9
  set launched 1e9
  set registers {}
  foreach iterm [[[$leaf findITerm Y] getNet] getITerms] {
    if { [[$iterm getMTerm] getName] eq "CLK" } {
      dict set registers [[$iterm getInst] getName] 1
    }
  }
  foreach name [dict keys $registers] {
    set data [get_pins -quiet $name/D]
    if { [llength $data] == 0 } {
      continue
    }
    set setup [expr { min($setup, [get_property $data slack_max]) }]
    foreach end [find_timing_paths -from [get_pins $name/CLK] -path_delay min -group_path_count 50 \
                   -endpoint_path_count 1 -slack_max 100] {
      set pin [get_property $end endpoint]
      if { ![$pin is_top_level_port] } {
        set capture [[sta::sta_to_db_inst [$pin instance]] getName]
        if { [dict exists $registers $capture] } {
          continue
        }
      }
      set launched [expr { min($launched, [get_property $end slack]) }]
    }
  }
  return [list [expr { $setup - $::setup_margin }] [expr { $launched - $::launch_margin }]]
}

proc eco_worst_hold { pins } {
  set worst 1e9
  foreach pin $pins {
    set worst [expr { min($worst, [get_property [get_pins $pin] slack_min]) }]
  }
  return $worst
}

set moved {}
set changed {}
proc eco_mark_net { net } {
  if { $net != "NULL" && ![$net isSpecial] } {
    dict set ::changed [$net getName] $net
  }
}
set rule ""
report_worst_slack -max
report_worst_slack -min
dict for {name entry} $needs {
  set leaf [$block findInst $name]
  set pins [dict get $entry pins]
  lassign [eco_leaf_room $leaf] setup_room launch_room
  puts [format "ogm port hold eco: %s, %d pins, need %.1f ps at SS and %.1f ps at FF, setup room %.1f ps, launch hold room %.1f ps" \
    $name [llength $pins] [dict get $entry slow] [dict get $entry fast] $setup_room $launch_room]
  set own [eco_own_delays $leaf]
  if { [llength $own] > 0 } {
    set count 0
    foreach corner {slow fast} {
      set count [expr { max($count, int(ceil([dict get $entry $corner] / [dict get $stage $corner]))) }]
    }
    set count [expr { min($count, [llength $own], int(floor($setup_room / [dict get $stage slow])),
                          int(floor($launch_room / [dict get $stage fast]))) }]
    set input [$leaf findITerm A]
    for { set i 0 } { $i < $count } { incr i } {
      set buffer [lindex $own $i]
      set input_net [[$buffer findITerm A] getNet]
      set output_net [[$buffer findITerm Y] getNet]
      $input disconnect
      $input connect $input_net
      odb::dbInst_destroy $buffer
      odb::dbNet_destroy $output_net
      eco_mark_net $input_net
    }
    puts "ogm port hold eco: $name, $count of its [llength $own] delay buffers taken out"
    continue
  }
  if { ![eco_is_buffer $leaf] } {
    puts "ogm port hold eco: $name is not a buffer, left alone"
    continue
  }
  # a long input wire gets wider wires at twice the spacing, and its
  # expected gain is kept out of the setup room that the master may use
  set reserve 0.0
  set input_net [[$leaf findITerm A] getNet]
  set driver [$input_net getFirstOutput]
  if { $driver != "NULL" } {
    lassign [$driver getAvgXY] found driver_x driver_y
    lassign [[$leaf findITerm A] getAvgXY] found x y
    if { abs($x - $driver_x) + abs($y - $driver_y) > $long_wire } {
      set reserve $rule_gain
      if { $rule eq "" } {
        set rule eco_clock_wide
        create_ndr -name $rule -width {M2:M3 0.036 M4:M5 0.060 M6:M7 0.080} -spacing {M2:M7 *2}
      }
      if { [$input_net getNonDefaultRule] == "NULL" || [[$input_net getNonDefaultRule] getName] ne $rule } {
        assign_ndr -ndr $rule -net [$input_net getName]
        puts "ogm port hold eco: [$input_net getName] into $name gets the rule $rule"
      }
      eco_mark_net $input_net
    }
  }
  # the master that brings the leaf earliest within the setup room
  set original [[$leaf getMaster] getName]
  set best $original
  set best_hold [eco_worst_hold $pins]
  foreach master $candidates {
    replace_cell $name $master
    set hold [eco_worst_hold $pins]
    lassign [eco_leaf_room $leaf] room
    puts [format "ogm port hold eco: %s as %s, worst hold %.1f ps, setup room %.1f ps" $name $master $hold $room]
    if { $room >= $reserve && $hold > $best_hold } {
      set best $master
      set best_hold $hold
    }
  }
  replace_cell $name $best
  if { $best ne $original } {
    lappend moved $leaf
    eco_mark_net [[$leaf findITerm A] getNet]
    eco_mark_net [[$leaf findITerm Y] getNet]
  }
  puts "ogm port hold eco: $name from $original to $best"
}

eco_legalize $moved
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    eco_mark_net [$iterm getNet]
  }
}
puts "ogm port hold eco: [llength $moved] cells changed, [dict size $changed] nets to route again"
eco_global_route pass5 [dict values $changed]
estimate_parasitics -global_routing
check_placement

# the timing that the global routes give, for the log
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
