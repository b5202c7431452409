# The SDC holds scan_en low, which leaves the shift path from each QN to the
# next SI untimed. Repair frees scan_en so that those paths get hold buffers
# at both corners, and drops scan_en's own fan-out from timing, because shift
# mode gives it a 10 ns cycle. The SDC's case analysis is put back before the
# stage writes its constraints.
proc slice_free_scan_enable { } {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
}

proc slice_hold_scan_enable { } {
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
}
