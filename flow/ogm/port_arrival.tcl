# port registers and their clock arrival against their clock's register mean
#
# Sign-off holds every register on a port path within 50 ps of the mean clock
# arrival of the top's registers at each corner, and the port budgets are
# counted from that mean. The clock tree step designs the port registers'
# branches on these figures (port_leaves.tcl), and the clock tree step, the
# global route step and the final report each write them to a table
# (port_arrival_report), so that the three can be set side by side.

source /opt/signoff/sdc.tcl

# registers that a port reaches through logic alone: at D from an input, at
# any output that reaches an output port; the clock, scan and test controls
# and the partitions, macros, latches and clock gates stop the walk
proc port_arrival_registers { } {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if { [regexp {^(clk|reg_clk|scan_clk|test_mode|scan_en|test_atspeed)$} [$bterm getName]] } {
      continue
    }
    set forward [expr { [$bterm getIoType] == "INPUT" }]
    set queue [list [$bterm getNet]]
    set seen {}
    while { [llength $queue] > 0 } {
      set queue [lassign $queue net]
      if { $net == "NULL" || [dict exists $seen [$net getName]] } {
        continue
      }
      dict set seen [$net getName] 1
      foreach iterm [$net getITerms] {
        if { $forward ? ![$iterm isInputSignal] : ![$iterm isOutputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if { [regexp {^(DFF|SDF)} $master] } {
          if { !$forward || [[$iterm getMTerm] getName] eq "D" } {
            dict set found [$inst getName] 1
          }
        } elseif { ![regexp {^(DLL|DHL|ICG|TIE|ogm_slice|fakeram)} $master] } {
          foreach other [$inst getITerms] {
            if { $forward ? [$other isOutputSignal] : [$other isInputSignal] } {
              lappend queue [$other getNet]
            }
          }
        }
      }
    }
  }
  return [lsort [dict keys $found]]
}

# {register {corner offset_ps}}, {register clock}, {clock {corner mean}} and
# {register clock_pin} for the given registers: each register's rising arrival of the clock that
# reaches it (clk first, then reg_clk) less the mean of that clock's
# registers
proc port_arrival_offsets { registers } {
  set by_name {}
  set all_means {}
  foreach clock {clk reg_clk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if { [dict size $means] == 0 } {
      utl::error FLW 970 "port arrival: $clock has no propagated arrival at its registers"
    }
    dict set all_means $clock $means
    dict for {pin corners} $pins {
      set inst [[sta::sta_to_db_inst [$pin instance]] getName]
      if { ![dict exists $by_name $inst] } {
        dict set by_name $inst [list $clock $corners $pin]
      }
    }
  }
  set offsets {}
  set clocks {}
  set clock_pins {}
  foreach register $registers {
    if { ![dict exists $by_name $register] } {
      utl::error FLW 971 "port arrival: port register $register has no clk or reg_clk arrival"
    }
    lassign [dict get $by_name $register] clock corners pin
    dict set clocks $register $clock
    dict set clock_pins $register $pin
    dict for {corner time} $corners {
      dict set offsets $register $corner [expr { ($time - [dict get $all_means $clock $corner]) * 1e12 }]
    }
  }
  return [list $offsets $clocks $all_means $clock_pins]
}

# the buffer that drives a register's clock pin
proc port_arrival_leaf { register } {
  set inst [[ord::get_db_block] findInst $register]
  set net [[$inst findITerm CLK] getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    return "-"
  }
  return [[[$net getFirstOutput] getInst] getName]
}

# The table: one row per port register with its leaf, place and offset at
# each corner, then the corners' means and extremes. A corner missing from
# the session, or a register without an arrival, stops the session.
proc port_arrival_report { path stage } {
  set registers [port_arrival_registers]
  if { [llength $registers] == 0 } {
    utl::error FLW 972 "port arrival: no port registers"
  }
  lassign [port_arrival_offsets $registers] offsets clocks means
  set corners $::env(CORNERS)
  dict for {clock clock_means} $means {
    foreach corner $corners {
      if { ![dict exists $clock_means $corner] } {
        utl::error FLW 973 "port arrival: no $clock arrival at corner $corner"
      }
    }
  }
  set block [ord::get_db_block]
  set out [open $path w]
  puts $out "# port register clock arrival against the mean of its clock's registers, in ps; stage $stage"
  puts $out "# written by flow/ogm/port_arrival.tcl"
  puts $out [join [concat register clock leaf x_um y_um $corners] \t]
  foreach register $registers {
    lassign [[$block findInst $register] getLocation] x y
    set row [list $register [dict get $clocks $register] [port_arrival_leaf $register] \
      [format %.1f [ord::dbu_to_microns $x]] [format %.1f [ord::dbu_to_microns $y]]]
    foreach corner $corners {
      lappend row [format %.1f [dict get $offsets $register $corner]]
    }
    puts $out [join $row \t]
  }
  foreach clock [dict keys $means] {
    set members {}
    foreach register $registers {
      if { [dict get $clocks $register] eq $clock } {
        lappend members $register
      }
    }
    if { [llength $members] == 0 } {
      continue
    }
    foreach corner $corners {
      set values [lmap register $members { dict get $offsets $register $corner }]
      set line [format "ogm port arrival %s: %s %s, %d port registers, mean %.1f ps, from %+.1f to %+.1f ps, largest offset %.1f ps" \
        $stage $clock $corner [llength $members] [expr { [dict get $means $clock $corner] * 1e12 }] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] \
        [tcl::mathfunc::max {*}[lmap value $values { expr { abs($value) } }]]]
      puts $out "# $line"
      puts $line
    }
  }
  close $out
}
