# extraction of the routed database, read back at every corner
proc eco_extract { round } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_eco_$round.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
}

# legalize the new or moved cells only
proc eco_legalize { moved } {
  remove_fillers
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [$inst getPlacementStatus] == "PLACED" && [lsearch -exact $moved $inst] < 0 } {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
}

# the wires of the given nets (every signal net by default) off, then the
# whole design routed globally; the detailed route keeps the wires left
proc eco_global_route { label { nets {} } } {
  if { [llength $nets] == 0 } {
    set nets [[ord::get_db_block] getNets]
  }
  foreach net $nets {
    if { ![$net isSpecial] && [$net getWire] != "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
  set arguments {}
  foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
    if { [info exists ::env($variable)] && $::env($variable) ne "" } {
      lappend arguments $flag $::env($variable)
    }
  }
  pin_access {*}$arguments
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
}

# port registers and the clock tree above their leaves, shared by the
# clock passes (port_clock_eco.tcl, port_hold_eco.tcl)

# registers that a port reaches through logic alone, at D
proc eco_port_registers { } {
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
            dict set found $inst 1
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
  return [dict keys $found]
}

proc eco_driver { inst } {
  set input [$inst findITerm A]
  if { $input == "NULL" } {
    return NULL
  }
  set net [$input getNet]
  if { $net == "NULL" } {
    return NULL
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    return NULL
  }
  return [$driver getInst]
}

proc eco_is_buffer { inst } {
  return [regexp {^BUF} [[$inst getMaster] getName]]
}

# the delay buffers that an earlier pass put in front of a leaf, nearest first
proc eco_own_delays { leaf } {
  set found {}
  set driver [eco_driver $leaf]
  while { $driver != "NULL" && [string match eco_delay_* [$driver getName]] } {
    lappend found $driver
    set driver [eco_driver $driver]
  }
  return $found
}
