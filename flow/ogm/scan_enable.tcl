# The SDC holds scan_en low, which leaves the shift paths into each SI and
# scan_en's own fan-out of some 4,000 pins unrepaired. Repair frees it, so
# those paths get hold buffers and the net gets a buffer tree, and drops its
# own paths from timing, because shift mode gives it a 10 ns cycle. The
# case analysis is put back before the stage writes its constraints.
#
# While shifting, scan_clk clocks both sides of the clk and reg_clk crossings,
# whose hold checks the functional SDC cuts. With the register side delayed
# to the core's arrival (controller_clocks.tcl), repair also sees their hold
# checks, between edges at the same time, as shift mode does.
proc top_free_scan_enable { } {
  unset_case_analysis [get_ports scan_en]
  set_false_path -from [get_ports scan_en]
  unset_path_exceptions -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  unset_path_exceptions -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}

proc top_hold_scan_enable { } {
  unset_path_exceptions -from [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_en]
  set_false_path -hold -from [get_clocks reg_clk] -to [get_clocks clk]
  set_false_path -hold -from [get_clocks clk] -to [get_clocks reg_clk]
}
