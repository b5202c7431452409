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
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_$label.rpt
}
