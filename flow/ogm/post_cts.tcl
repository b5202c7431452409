source $::env(OGM_FLOW_DIR)/scan_enable.tcl

# controller muxes
# The tree builder clones the core controller's mode mux, as it clones clock
# gates, but leaves each clone's functional clock input unconnected, and the
# clones' select net ran with 2.6 ns of slew. Each clone's loads go back to
# the mux it was cloned from.
set block [ord::get_db_block]
foreach clone [$block getInsts] {
  if { ![regexp {^clone_\d+_(.*u_select)$} [$clone getName] -> original_name] } {
    continue
  }
  set original [$block findInst $original_name]
  if { $original == "NULL" } {
    utl::error FLW 982 "no mux $original_name for its clone [$clone getName]"
  }
  set original_net [[$original findITerm Y] getNet]
  set clone_net [[$clone findITerm Y] getNet]
  foreach iterm [$clone_net getITerms] {
    if { [$iterm getInst] != $clone } {
      $iterm disconnect
      $iterm connect $original_net
    }
  }
  puts "ogm controller mux: [$clone getName] merged back into $original_name"
  odb::dbInst_destroy $clone
  odb::dbNet_destroy $clone_net
}

# leaf buffers at their registers
# The spine's leaves spread their registers over up to 140 um along the spine,
# and repair then buffered the leaf nets as long wires: the third top run had
# leaves of 105 ps at the fast corner and hold misses of 78 ps at the port
# registers and 172 ps in shift mode behind them. Copies of a leaf join the
# nearest leaf of the same tree.
source $::env(COMMON_FLOW_DIR)/clock_leaves.tcl
split_clock_leaves $block {{^clkbuf_leaf_\d+_(.+)$} {clkbuf_leaf_*_%s}} ogm

# long tree wires
# The leaves of the port registers at the die's east and west edges hang
# 140 um from their branch buffers. That wire's delay is the same at every
# corner while the rest of the tree scales with the cells, so the odometry
# registers came 54 ps before the mean at the slow corner and 127 ps after it
# at the fast one, and hold repair ran out of setup slack on their inputs.
# A repeater halfway along every tree wire longer than 70 um splits it.
set repeater_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set repeaters 0
foreach inst [$block getInsts] {
  if { ![string match clkbuf* [$inst getName]] } {
    continue
  }
  set input [$inst findITerm A]
  set input_net [$input getNet]
  if { $input_net == "NULL" || [$input_net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$input_net getFirstOutput]
  if { $driver == "NULL" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]] } {
    continue
  }
  lassign [$driver getAvgXY] found driver_x driver_y
  lassign [$input getAvgXY] found x y
  if { abs($x - $driver_x) + abs($y - $driver_y) <= [ord::microns_to_dbu 70.0] } {
    continue
  }
  incr repeaters
  set repeater [odb::dbInst_create $block $repeater_master clock_repeater_$repeaters]
  set repeater_net [odb::dbNet_create $block clock_repeater_net_$repeaters]
  $repeater_net setSigType CLOCK
  $input disconnect
  [$repeater findITerm A] connect $input_net
  [$repeater findITerm Y] connect $repeater_net
  $input connect $repeater_net
  $repeater setLocation [expr { ($x + $driver_x) / 2 }] [expr { ($y + $driver_y) / 2 }]
  $repeater setPlacementStatus PLACED
}
puts "ogm tree wires: $repeaters repeaters"
detailed_placement

# partition latency
# The tree builder balances the top's registers against the partitions'
# clock pins plus the insertion delay of their view, but overshoots: in the
# first runs it clocked the registers 0.65 to 1.08 ns after the pins, where
# the partitions' own registers follow their pins by about 0.4 ns. The same
# number of delay buffers is taken out of every delay chain that feeds only
# top registers, which keeps the builder's balance between them, until their
# mean arrival at the slow corner is the pins' mean arrival plus the mean
# arrival at the partitions' registers. The view's max_clock_tree_path, the
# target of earlier runs, is the partition's latest register, 36 ps after
# that mean at the slow corner.
set insertion ""
set channel [open $::env(SLICE_VIEWS)/ogm_slice_slow_clock.tsv]
foreach line [split [read $channel] \n] {
  regexp {^mean\t([0-9.]+)$} $line -> insertion
}
close $channel
if { $insertion eq "" } {
  utl::error FLW 980 "no mean register arrival in the partition's slow clock table"
}
set insertion [expr { $insertion * 1e-12 }]

# The latest arrival at a pin is the slow corner's.
proc slice_pin_arrival { } {
  report_worst_slack -max > /dev/null
  set times {}
  foreach pin [get_pins u_slice*/clk] {
    lappend times [expr { [get_property $pin arrival_max_rise] * 1e-12 }]
  }
  return [expr { [tcl::mathop::+ {*}$times] / [llength $times] }]
}

proc register_arrival { } {
  lassign [::clock_arrival::measure clk] name pins means
  return [dict get $means slow]
}

proc reaches_slice { net } {
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if { [$master getName] == "ogm_slice" } {
      return 1
    }
    if { [regexp {^(BUF|INV|ICG|HB|AO22)} [$master getName]] } {
      foreach output [$inst getITerms] {
        if { [$output isOutputSignal] && [$output getNet] != "NULL" && [reaches_slice [$output getNet]] } {
          return 1
        }
      }
    }
  }
  return 0
}

set ::clock_tree_built 1
source /opt/signoff/sdc.tcl
estimate_parasitics -placement
set block [ord::get_db_block]

# the last delay buffer of each chain on the core clock that feeds only top
# registers
source $::env(OGM_FLOW_DIR)/scan_clock.tcl
set chain_ends {}
foreach inst [$block getInsts] {
  if { ![string match *delaybuf_* [$inst getName]] } {
    continue
  }
  set output_net [[$inst findITerm Y] getNet]
  if { $output_net == "NULL" || [scan_clock_root $output_net] != "core" } {
    continue
  }
  set next_delay 0
  foreach iterm [$output_net getITerms] {
    if { ![$iterm isOutputSignal] && [string match *delaybuf_* [[$iterm getInst] getName]] } {
      set next_delay 1
    }
  }
  if { !$next_delay && ![reaches_slice $output_net] } {
    lappend chain_ends $inst
  }
}

set target [expr { [slice_pin_arrival] + $insertion }]
set before [register_arrival]
set removed 0
while { [register_arrival] > $target + 10e-12 && [llength $chain_ends] > 0 } {
  set remaining {}
  foreach delay_buffer $chain_ends {
    set input_net [[$delay_buffer findITerm A] getNet]
    set output_net [[$delay_buffer findITerm Y] getNet]
    set driver [$input_net getFirstOutput]
    set chained 0
    if { $driver != "NULL" } {
      set previous [$driver getInst]
      set chained [expr { [string match *delaybuf_* [$previous getName]] && [llength [$input_net getITerms]] == 2 }]
    }
    foreach iterm [$output_net getITerms] {
      if { [$iterm getInst] != $delay_buffer } {
        $iterm disconnect
        $iterm connect $input_net
      }
    }
    odb::dbInst_destroy $delay_buffer
    odb::dbNet_destroy $output_net
    incr removed
    if { $chained } {
      lappend remaining $previous
    }
  }
  set chain_ends $remaining
  estimate_parasitics -placement
}
puts [format "ogm partition latency: pins %.1f ps, insertion %.1f ps, registers %.1f ps, %.1f ps before %d delay buffers were removed" \
  [expr { [slice_pin_arrival] * 1e12 }] [expr { $insertion * 1e12 }] [expr { [register_arrival] * 1e12 }] \
  [expr { $before * 1e12 }] $removed]
source $::env(OGM_FLOW_DIR)/port_leaves.tcl
detailed_placement
source $::env(OGM_FLOW_DIR)/controller_clocks.tcl
global_connect

# port budgets against the built tree
unset_input_delay [all_inputs -no_clocks]
unset_output_delay [all_outputs]
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)
source $::env(OGM_FLOW_DIR)/partition_hold.tcl
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# repair with scan_en free
top_free_scan_enable
repair_design_helper
repair_timing_helper
source $::env(OGM_FLOW_DIR)/partition_drivers.tcl
source $::env(OGM_FLOW_DIR)/port_repeaters.tcl
detailed_placement
check_placement -verbose
global_connect
top_hold_scan_enable

# shift-mode hold (shift_hold.tcl)
source $::env(OGM_FLOW_DIR)/shift_hold.tcl
report_worst_slack -max
shift_hold_repair cts placement $::env(HOLD_SLACK_MARGIN)
detailed_placement
check_placement -verbose
global_connect

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the port registers' clock arrival after the step
port_arrival_report $::env(REPORTS_DIR)/port_arrival_4_cts.tsv cts
