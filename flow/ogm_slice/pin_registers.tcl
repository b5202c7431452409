# pin registers about the mean arrival
# Sign-off holds every register on a port path to within 50 ps of the mean
# clock arrival of all registers, at each corner. This reports the spread of
# the partition's pin registers about that mean on the stage's parasitics,
# so that each stage's log shows how the tree stands against the limit.
proc slice_sequential { master } {
  return [regexp {DFF|SDF|DLL|DHL|ICG|fakeram} [$master getName]]
}

proc slice_port_walk { net direction depth } {
  upvar #0 ::slice_port_registers found
  if { $depth > 60 } {
    return
  }
  foreach iterm [$net getITerms] {
    if { $direction == "in" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
      continue
    }
    set inst [$iterm getInst]
    if { [slice_sequential [$inst getMaster]] } {
      dict set found [string map {\\ {}} [$inst getName]] 1
      continue
    }
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if { $next == "NULL" || [$next getSigType] != "SIGNAL" } {
        continue
      }
      if { $direction == "in" ? [$other isOutputSignal] : [$other isInputSignal] } {
        slice_port_walk $next $direction [expr { $depth + 1 }]
      }
    }
  }
}

proc slice_pin_register_offsets { } {
  set ::slice_port_registers [dict create]
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [$bterm getName] in {clk scan_en} || [$bterm getNet] == "NULL" } {
      continue
    }
    slice_port_walk [$bterm getNet] [expr { [$bterm getIoType] == "INPUT" ? "in" : "out" }] 0
  }
  set pins [dict get [::clock_arrival::latencies [::clock_arrival::macros]] clk]
  set sums [dict create]
  set counts [dict create]
  dict for {pin corners} $pins {
    dict for {corner time} $corners {
      dict incr counts $corner
      dict set sums $corner [expr { [dict exists $sums $corner] ? [dict get $sums $corner] + $time : $time }]
    }
  }
  set offsets {}
  dict for {pin corners} $pins {
    if { ![dict exists $::slice_port_registers [sta::get_full_name [$pin instance]]] } {
      continue
    }
    dict for {corner time} $corners {
      set mean [expr { [dict get $sums $corner] / [dict get $counts $corner] }]
      lappend offsets [list $pin $corner [expr { 1e12 * ($time - $mean) }]]
    }
  }
  return $offsets
}

proc slice_report_pin_registers { stage } {
  set offsets [slice_pin_register_offsets]
  foreach corner {slow fast} {
    set times {}
    foreach entry $offsets {
      if { [lindex $entry 1] == $corner } {
        lappend times [lindex $entry 2]
      }
    }
    puts [format "ogm_slice %s: pin registers at %s, %d, from %.1f to %.1f ps about the mean" \
      $stage $corner [llength $times] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times]]
  }
  return $offsets
}

