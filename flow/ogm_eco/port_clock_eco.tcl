# ECO on the routed top: the port registers' clock arrival
#
# Sign-off holds every register on a port path within 50 ps of the mean clock
# arrival at each corner. The tree is built on placement estimates, and after
# routing the fifth top layout clocked the port registers from 82 ps before
# the mean (the streaming credit registers near the die's centre) to 65 ps
# after it (odometry and stereo registers at the east and west edges, and the
# core controller's raw-clock registers). A rule that runs before routing
# can't see which leaves come late, so this stage works on the routed
# database with extracted parasitics:
#
#   - a leaf whose port registers come early gets a chain of delay buffers
#     (the tree's own delay cell, one stage about 24 ps at SS) in front of it;
#   - a leaf that comes late is hung higher up its own branch, or loses
#     delay buffers from the chain that feeds it, where every port leaf
#     below that point is late too and nothing else hangs there;
#   - registers that a scan_in port feeds at their scan input do not count:
#     in a run that counted them, a delay buffer put in front of one of their
#     leaves cost 25.8 ps of setup on other registers of that leaf, and the
#     second pass's hold repair covers the scan inputs' hold anyway.
#
# The stage runs twice (ECO_PASS). The first pass makes all three kinds of
# change. Its estimate from the global routes proved too coarse for a leaf
# hung on a long net higher up the tree: in a trial that iterated on that
# estimate, such leaves came 14 to 19 ps later after detailed routing and
# extraction than the estimate had said. So the flow routes the first pass in
# detail, and the second pass starts from its extraction: it adds delay
# buffers in front of an early leaf and takes the first pass's own delay
# buffers out in front of a late one, both changes whose size is known, and
# only then repairs setup and hold on the global routes' estimate, with
# scan_en free as the flow's repairs have it.
#
# An incremental detailed route of the changed nets stopped on a net that no
# change had touched (checkConnectivity break), so every signal wire is taken
# off and the flow's own detailed route runs on each pass's output,
# 5_1_grt.odb in the ECO's flow variant, and then its fill, final report and
# GDS.
#
# Input: ECO_INPUT (the routed and filled database).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_common.tcl]

set block [ord::get_db_block]
set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
# about one stage of the tree's delay chains at SS (BUFx8 into one BUFx8)
set stage 24.0
# a leaf within this much of the mean at SS is left alone
set window 15.0
set pass $::env(ECO_PASS)
if { $pass ni {1 2} } {
  utl::error FLW 990 "ECO_PASS must be 1 or 2, not $pass"
}

# {leaf {corner {offsets in ps}}}: each port register's arrival against the
# mean of clk's registers, grouped by the buffer that drives its clock pin
proc eco_port_leaves { registers } {
  lassign [::clock_arrival::measure clk] name pins means
  set arrivals {}
  dict for {pin corners} $pins {
    dict set arrivals [sta::sta_to_db_inst [$pin instance]] $corners
  }
  set leaves {}
  foreach register $registers {
    if { ![dict exists $arrivals $register] } {
      continue
    }
    set driver [[[$register findITerm CLK] getNet] getFirstOutput]
    dict for {corner time} [dict get $arrivals $register] {
      dict lappend leaves [$driver getInst] $corner [expr { ($time - [dict get $means $corner]) * 1e12 }]
    }
  }
  return $leaves
}

proc eco_offsets { leaves leaf corner } {
  set offsets {}
  foreach {name value} [dict get $leaves $leaf] {
    if { $name == $corner } {
      lappend offsets $value
    }
  }
  return $offsets
}

proc eco_report { leaves label } {
  set worst {}
  foreach leaf [dict keys $leaves] {
    set line [format "  %-40s" [$leaf getName]]
    foreach corner $::env(CORNERS) {
      set offsets [eco_offsets $leaves $leaf $corner]
      append line [format " %s %6.1f to %6.1f" $corner [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
      foreach offset $offsets {
        if { ![dict exists $worst $corner] || abs($offset) > abs([dict get $worst $corner]) } {
          dict set worst $corner $offset
        }
      }
    }
    puts $line
  }
  puts "ogm port clock eco $label: worst offset from the mean [join [lmap {c w} $worst { format {%s %.1f ps} $c $w }] {, }]"
  return $worst
}

proc eco_pin_arrival { inst pin } {
  return [get_property [get_pins [$inst getName]/$pin] arrival_max_rise]
}

# every leaf below a tree buffer: a buffer that drives a register, a clock
# gate or a partition pin (the tree's dummy loads drive nothing and count
# for none)
proc eco_leaves_below { inst } {
  set output [$inst findITerm Y]
  if { $output == "NULL" || [$output getNet] == "NULL" } {
    return {}
  }
  set below {}
  set sinks 0
  foreach iterm [[$output getNet] getITerms] {
    if { ![$iterm isInputSignal] } {
      continue
    }
    set load [$iterm getInst]
    if { [eco_is_buffer $load] } {
      set below [concat $below [eco_leaves_below $load]]
    } else {
      incr sinks
    }
  }
  if { $sinks > 0 } {
    lappend below $inst
  }
  return $below
}

proc eco_new_net { block name } {
  set net [odb::dbNet_create $block $name]
  $net setSigType CLOCK
  return $net
}

set registers [eco_port_registers]
eco_extract pass$pass
set leaves [eco_port_leaves $registers]
eco_report $leaves "pass $pass, before"

# the mean offset of each port leaf at SS
set late {}
set early {}
foreach leaf [dict keys $leaves] {
  set offsets [eco_offsets $leaves $leaf slow]
  set offset [expr { [tcl::mathop::+ {*}$offsets] / [llength $offsets] }]
  if { $offset > $window } {
    dict set late $leaf $offset
  } elseif { $offset < -$window } {
    dict set early $leaf $offset
  }
}

# early leaves: delay buffers in front
set new_insts {}
dict for {leaf offset} $early {
  set count [expr { int(round(-$offset / $stage)) }]
  if { $count == 0 } {
    continue
  }
  if { ![eco_is_buffer $leaf] } {
    puts [format "ogm port clock eco: %s %.1f ps early, not a buffer, left alone" [$leaf getName] $offset]
    continue
  }
  set input [$leaf findITerm A]
  set net [$input getNet]
  lassign [$leaf getLocation] x y
  for { set i 0 } { $i < $count } { incr i } {
    set name "eco_delay_${pass}_${i}_[$leaf getName]"
    set buffer [odb::dbInst_create $block $::delay_master $name]
    set buffer_net [eco_new_net $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffer_net
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    lappend new_insts $buffer
    set net $buffer_net
  }
  $input disconnect
  $input connect $net
  puts [format "ogm port clock eco: %s %.1f ps early, %d delay buffers in front" [$leaf getName] $offset $count]
}

# late leaves behind delay buffers of the first pass lose some of them
foreach leaf [dict keys $late] {
  set own [eco_own_delays $leaf]
  if { [llength $own] == 0 } {
    continue
  }
  set offset [dict get $late $leaf]
  set count [expr { min([llength $own], int(round($offset / $stage))) }]
  set input [$leaf findITerm A]
  for { set i 0 } { $i < $count } { incr i } {
    set buffer [lindex $own $i]
    set input_net [[$buffer findITerm A] getNet]
    set output_net [[$buffer findITerm Y] getNet]
    $input disconnect
    $input connect $input_net
    odb::dbInst_destroy $buffer
    odb::dbNet_destroy $output_net
  }
  puts [format "ogm port clock eco: %s %.1f ps late, %d of the delay buffers in front taken out" [$leaf getName] $offset $count]
  dict unset late $leaf
}

# other late leaves: the highest point on their branch that holds only late
# port leaves, each taken once
set points {}
dict for {leaf offset} $late {
  set point $leaf
  while { 1 } {
    set parent [eco_driver $point]
    if { $parent == "NULL" || [string match delaybuf_* [$parent getName]] } {
      break
    }
    set only_late 1
    foreach below [eco_leaves_below $parent] {
      if { ![dict exists $late $below] } {
        set only_late 0
      }
    }
    if { !$only_late } {
      break
    }
    set point $parent
  }
  set least $offset
  foreach below [eco_leaves_below $point] {
    set least [expr { min($least, [dict get $late $below]) }]
  }
  dict set points $point $least
}
dict for {point offset} $points {
  set parent [eco_driver $point]
  if { $parent == "NULL" } {
    continue
  }
  if { [string match delaybuf_* [$parent getName]] } {
    # the chain ends here: take out as many of its stages as the offset
    set count [expr { int(round($offset / $stage)) }]
    set input [$point findITerm A]
    set removed 0
    while { $removed < $count && $parent != "NULL" && [string match delaybuf_* [$parent getName]] } {
      set input_net [[$parent findITerm A] getNet]
      set output_net [[$parent findITerm Y] getNet]
      if { [llength [$output_net getITerms]] != 2 } {
        break
      }
      set next [eco_driver $parent]
      $input disconnect
      $input connect $input_net
      odb::dbInst_destroy $parent
      odb::dbNet_destroy $output_net
      incr removed
      set parent $next
    }
    puts [format "ogm port clock eco: %s %.1f ps late, %d delay buffers taken out of its chain" [$point getName] $offset $removed]
    continue
  }
  # hang the point on the input net of the ancestor whose gain is closest
  # to the offset; the gain counts from the parent's output
  set parent_out [eco_pin_arrival $parent Y]
  set best_gain 0
  set best NULL
  set ancestor $parent
  while { $ancestor != "NULL" } {
    set gain [expr { $parent_out - [eco_pin_arrival $ancestor A] }]
    if { $best == "NULL" || abs($offset - $gain) < abs($offset - $best_gain) } {
      set best $ancestor
      set best_gain $gain
    }
    if { $gain > $offset } {
      break
    }
    set ancestor [eco_driver $ancestor]
  }
  if { abs($offset - $best_gain) >= abs($offset) } {
    continue
  }
  set input [$point findITerm A]
  set net [[$best findITerm A] getNet]
  $input disconnect
  $input connect $net
  puts [format "ogm port clock eco: %s %.1f ps late, hung on %s's input (%.1f ps earlier)" \
    [$point getName] $offset [$best getName] $best_gain]
  # a parent left without loads goes
  set parent_net [[$parent findITerm Y] getNet]
  if { [llength [$parent_net getITerms]] == 1 } {
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $parent_net
  }
}

# legalize the new buffers only, then route the design globally
eco_legalize $new_insts
eco_global_route $pass
estimate_parasitics -global_routing
eco_report [eco_port_leaves $registers] "pass $pass, estimated from the global routes"

# the second pass repairs setup and hold as the flow's global route stage
# does, with scan_en free and the partitions' own delays taken early
if { $pass == 2 } {
  source $::env(OGM_FLOW_DIR)/scan_enable.tcl
  source $::env(OGM_FLOW_DIR)/partition_hold.tcl
  top_free_scan_enable
  repair_timing_helper
  top_hold_scan_enable
  global_route -start_incremental
  detailed_placement
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_repair.rpt
  estimate_parasitics -global_routing
}
check_placement

# the timing that the global routes give, for the log
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
