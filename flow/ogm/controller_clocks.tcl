# Controller clock pins, after the tree and the partition latency trim.
# Sourced from post_cts.tcl with the SDC loaded and clock_arrival defined.

set block [ord::get_db_block]

# core capture pulse gate
# The tree builder puts the core controller's pulse shift register, on the
# raw clock, on a long branch that it balances with the core registers (about
# 1.0 ns at the slow corner), and leaves the pulse gate's clock pin at the
# root (0.1 ns). The gate's enable, which the pulse shift register drives,
# then missed its clock gating check by 98 ps at global route in the third
# top run. The gate's clock pin moves to the pulse shift register's own leaf
# net, the same raw clock buffered, so both ends share one clock arrival.
set pulse_gate [$block findInst u_test/u_core_occ/u_pulse_gate/u_icg]
if { $pulse_gate == "NULL" } {
  utl::error FLW 983 "no core pulse gate u_test/u_core_occ/u_pulse_gate/u_icg"
}
set pulse_leaf "NULL"
foreach inst [$block getInsts] {
  if { [string match {u_test/u_core_occ/pulse_shift*} [$inst getName]] } {
    set pulse_leaf [[$inst findITerm CLK] getNet]
    break
  }
}
if { $pulse_leaf == "NULL" } {
  utl::error FLW 984 "no core pulse shift register"
}
set gate_clock [$pulse_gate findITerm CLK]
$gate_clock disconnect
$gate_clock connect $pulse_leaf
puts "ogm pulse gate: [$pulse_gate getName] clocked from [$pulse_leaf getName]"

# register-side tree against the core tree
# While shifting, scan_clk reaches the register-side registers through the
# register controller's muxes and a short tree (about 0.23 ns at the slow
# corner), and the core registers through the core controller's muxes and a
# tree balanced with the partitions (about 1.0 ns). The first routed top
# failed shift-mode hold by up to 745 ps on paths from the register side to
# the core (runs/top_route.rst). A chain of buffers after the register
# controller's mode mux delays the whole register side. One BUFx8 with a
# light load takes about 24.5 ps at the slow corner and 13 ps at the fast
# one, a steeper ratio than the trees', so the chain length splits the
# difference between the two corners.
proc top_tree_sinks { net depth } {
  set sinks {}
  if { $depth > 64 } {
    return $sinks
  }
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {^(BUF|INV|CKINV|HB|ICG)} $master] } {
      set output [expr { [regexp {^ICG} $master] ? "GCLK" : "Y" }]
      set next [[$inst findITerm $output] getNet]
      if { $next != "NULL" } {
        lappend sinks {*}[top_tree_sinks $next [expr { $depth + 1 }]]
      }
    } else {
      lappend sinks [string map {\\ {}} [$inst getName]]
    }
  }
  return $sinks
}

proc top_mean_latency { clock names } {
  set wanted [dict create]
  foreach name $names {
    dict set wanted $name 1
  }
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] $clock] {
    if { [llength $names] > 0 && ![dict exists $wanted [sta::get_full_name [$pin instance]]] } {
      continue
    }
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr { ([dict exists $sums $corner] ? [dict get $sums $corner] : 0.0) + $time }]
    }
  }
  set means [dict create]
  dict for {corner sum} $sums {
    dict set means $corner [expr { 1e12 * $sum / [dict get $counts $corner] }]
  }
  return $means
}

set register_mux [$block findInst u_test/u_register_occ/u_mode_select/u_select]
if { $register_mux == "NULL" } {
  utl::error FLW 985 "no register controller mode mux"
}
set register_root [[$register_mux findITerm Y] getNet]
set register_sinks [top_tree_sinks $register_root 0]
estimate_parasitics -placement
set core_means [top_mean_latency clk {}]
set register_means [top_mean_latency reg_clk $register_sinks]
set slow_gap [expr { [dict get $core_means slow] - [dict get $register_means slow] }]
set fast_gap [expr { [dict get $core_means fast] - [dict get $register_means fast] }]
set count [expr { max(0, int(round(($slow_gap + $fast_gap) / (24.5 + 13.0)))) }]
puts [format "ogm register side: %d registers, %.1f ps slow and %.1f ps fast before the core mean, %d delay buffers" \
  [llength $register_sinks] $slow_gap $fast_gap $count]
if { $count > 0 } {
  set delay_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
  set mux_output [$register_mux findITerm Y]
  lassign [$register_mux getLocation] x y
  $mux_output disconnect
  set previous [odb::dbNet_create $block register_delay_net_0]
  $previous setSigType CLOCK
  $mux_output connect $previous
  for {set i 1} {$i <= $count} {incr i} {
    set delay_buffer [odb::dbInst_create $block $delay_master register_delay_$i]
    [$delay_buffer findITerm A] connect $previous
    if { $i == $count } {
      set previous $register_root
    } else {
      set previous [odb::dbNet_create $block register_delay_net_$i]
      $previous setSigType CLOCK
    }
    [$delay_buffer findITerm Y] connect $previous
    $delay_buffer setLocation $x $y
    $delay_buffer setPlacementStatus PLACED
  }
  detailed_placement
  estimate_parasitics -placement
  set core_means [top_mean_latency clk {}]
  set register_means [top_mean_latency reg_clk $register_sinks]
  puts [format "ogm register side: %.1f ps slow and %.1f ps fast before the core mean after the chain" \
    [expr { [dict get $core_means slow] - [dict get $register_means slow] }] \
    [expr { [dict get $core_means fast] - [dict get $register_means fast] }]]
}
