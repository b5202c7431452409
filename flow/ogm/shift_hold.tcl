# shift-mode hold in the flow's own repair
#
# The flow's repair times the functional constraints with scan_en free, so
# both inputs of every scan mux are repaired, but shift mode counts the port
# budgets from another reference (shift_hold_list.tcl), and release 1.0's
# routed layout first showed 25 shift-mode hold misses after routing, which
# an ECO pass then buffered. The clock tree step and the global route step
# therefore list the shift-mode misses on their own wire estimates in a
# session of their own, and put hold buffers in front of each listed pin
# where its functional setup slack, in this session, leaves room for them.
# What each step adds and the setup that it leaves are in its log.

# One BUFx2 gives at least 8 ps at FF and 18 ps at SS on a short net, and
# costs up to 30 ps of functional setup at SS (release 1.0's third ECO pass).
set ::shift_hold_master BUFx2_ASAP7_75t_R
set ::shift_hold_gain [dict create slow 18.0 fast 8.0]
set ::shift_hold_cost 30.0
set ::shift_hold_setup_margin 10.0
# A pin that needs more is left to the next step's repair, and listed.
set ::shift_hold_most 4

# the listed misses, {pin {inst mterm buffers}}, the most buffers that any
# corner asks for
proc shift_hold_needs { path } {
  set needs {}
  set channel [open $path]
  while { [gets $channel line] >= 0 } {
    lassign [split $line \t] name inst mterm corner slack margin
    if { ![dict exists $::shift_hold_gain $corner] } {
      utl::error FLW 960 "shift hold: no buffer gain for corner $corner in $path"
    }
    set count [expr { int(ceil(($margin - $slack) / [dict get $::shift_hold_gain $corner])) }]
    if { ![dict exists $needs $name] || [lindex [dict get $needs $name] 2] < $count } {
      dict set needs $name [list $inst $mterm $count]
    }
  }
  close $channel
  return $needs
}

# Lists the shift-mode misses below margin (ps) in a session of its own
# (shift_hold_list.tcl) on the given database and parasitics; returns the
# list's path.
proc shift_hold_list { stage db spef margin } {
  set list $::env(RESULTS_DIR)/shift_hold_$stage.tsv
  set log $::env(LOG_DIR)/shift_hold_$stage.log
  set ::env(SHIFT_HOLD_DB) $db
  set ::env(SHIFT_HOLD_SPEF) $spef
  set ::env(SHIFT_HOLD_MARGIN) $margin
  set ::env(SHIFT_HOLD_LIST) $list
  if { [catch { exec $::env(OPENROAD_EXE) -no_init -no_splash -exit -threads $::env(NUM_CORES) \
                  $::env(OGM_FLOW_DIR)/shift_hold_list.tcl > $log 2>@1 } message] } {
    utl::error FLW 961 "shift hold: the listing session failed ($message); see $log"
  }
  set channel [open $log]
  set lines [lsearch -all -inline [split [read $channel] \n] {ogm shift hold list:*}]
  close $channel
  if { [llength $lines] != [llength $::env(CORNERS)] + 1 } {
    utl::error FLW 962 "shift hold: the listing session's log $log has no summary for every corner"
  }
  foreach line $lines {
    puts $line
  }
  return $list
}

# Puts hold buffers in front of the listed pins where the session's
# functional setup slack leaves room; returns the new cells.
proc shift_hold_buffers { stage list } {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster $::shift_hold_master]
  set added {}
  set pins 0
  set left 0
  dict for {name need} [shift_hold_needs $list] {
    lassign $need inst_name mterm count
    set setup [get_property [get_pins $name] slack_max]
    if { $count > $::shift_hold_most } {
      puts [format "ogm shift hold %s: %s needs %d hold buffers, more than %d, left alone" \
        $stage $name $count $::shift_hold_most]
      incr left
      continue
    }
    if { $setup < $count * $::shift_hold_cost + $::shift_hold_setup_margin } {
      puts [format "ogm shift hold %s: %s needs %d hold buffers, left alone with %.1f ps of setup" \
        $stage $name $count $setup]
      incr left
      continue
    }
    set inst [$block findInst $inst_name]
    set iterm [$inst findITerm $mterm]
    set net [$iterm getNet]
    lassign [$inst getLocation] x y
    for { set i 0 } { $i < $count } { incr i } {
      set buffer_name shift_hold_${stage}_[llength $added]
      set buffer [odb::dbInst_create $block $master $buffer_name]
      set buffer_net [odb::dbNet_create $block ${buffer_name}_net]
      if { $buffer == "NULL" || $buffer_net == "NULL" } {
        utl::error FLW 963 "cannot create $buffer_name, whose name is taken"
      }
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $buffer_net
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend added $buffer
      set net $buffer_net
    }
    $iterm disconnect
    $iterm connect $net
    incr pins
    puts [format "ogm shift hold %s: %s, %d hold buffers, %.1f ps of setup before" $stage $name $count $setup]
  }
  puts "ogm shift hold $stage: [llength $added] hold buffers on $pins pins, $left pins left alone"
  return $added
}

# The flow's steps: the list on the session's wire estimate (placement or
# global_routing), written out for the listing session, then the buffers.
proc shift_hold_repair { stage estimate margin } {
  set dir $::env(RESULTS_DIR)
  set db $dir/shift_hold_$stage.odb
  # estimate_parasitics writes one file for each corner, named by it
  estimate_parasitics -$estimate -spef_file $dir/shift_hold_$stage.spef
  write_db $db
  set list [shift_hold_list $stage $db $dir/shift_hold_${stage}_%corner%.spef $margin]
  file delete $db {*}[lmap corner $::env(CORNERS) { set spef $dir/shift_hold_${stage}_$corner.spef }]
  estimate_parasitics -$estimate
  return [shift_hold_buffers $stage $list]
}
