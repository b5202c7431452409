# extraction of the routed database, read back at every corner
proc eco_extract { round } {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(RESULTS_DIR)/6_0_eco_$round.spef
  write_spef $spef
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $spef
  }
  return $spef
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

# The routed database keeps the global router's guides. The changes are made
# between eco_route_start and eco_route_end: the router follows them and
# routes again only the nets whose pins changed, whose wires come off here;
# every other net keeps its wires and its guides for the detailed route.
proc eco_route_start {} {
  remove_fillers
  global_route -start_incremental
}

proc eco_route_end { label nets } {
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
  # The flow's global route assigns layers by resistance (flow/ogm/config.mk);
  # without it here, the ECO's first try on such a layout laid a changed net
  # of 137 um on M6 on 110 um of M2 instead.
  set resistance {}
  if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1 } {
    set resistance -resistance_aware
  }
  global_route -end_incremental {*}$resistance -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
}

proc eco_master { name } {
  set master [[ord::get_db] findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 996 "no master $name"
  }
  return $master
}

# The changes that repair.tcl wrote down (eco_changes.tsv): every new cell
# with its master and place, every changed master, and the net of every pin
# on a changed net. Returns the changed nets by name.
proc eco_make_changes { path } {
  set block [ord::get_db_block]
  set channel [open $path]
  set rows [split [string trim [read $channel]] \n]
  close $channel
  # cells and nets first, then the pins
  set nets {}
  set cells 0
  set masters 0
  foreach row $rows {
    set fields [split $row \t]
    switch [lindex $fields 0] {
      cell {
        lassign $fields kind name master x y orient
        set inst [odb::dbInst_create $block [eco_master $master] $name]
        if { $inst == "NULL" } {
          utl::error FLW 997 "cannot make the cell $name"
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr cells
      }
      master {
        lassign $fields kind name master x y orient
        set inst [$block findInst $name]
        if { $inst == "NULL" } {
          utl::error FLW 997 "no cell $name to change"
        }
        if { [[$inst getMaster] getName] ne $master } {
          $inst swapMaster [eco_master $master]
        }
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr masters
      }
      net {
        set name [lindex $fields 1]
        set net [$block findNet $name]
        if { $net == "NULL" } {
          set net [odb::dbNet_create $block $name]
        }
        dict set nets $name $net
      }
      pin {}
      default {
        utl::error FLW 998 "cannot read the change $row"
      }
    }
  }
  set pins 0
  foreach row $rows {
    set fields [split $row \t]
    if { [lindex $fields 0] ne "pin" } {
      continue
    }
    lassign $fields kind inst_name mterm net_name
    set inst [$block findInst $inst_name]
    if { $inst == "NULL" } {
      utl::error FLW 997 "no cell $inst_name for its pin $mterm"
    }
    set iterm [$inst findITerm $mterm]
    set net [dict get $nets $net_name]
    if { [$iterm getNet] != $net } {
      if { [$iterm getNet] != "NULL" } {
        $iterm disconnect
      }
      $iterm connect $net
      incr pins
    }
  }
  puts "ogm eco: $cells new cells, $masters cells changed or moved, $pins pins connected anew, [dict size $nets] nets to route again"
  return $nets
}
