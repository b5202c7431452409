source /opt/signoff/sdc.tcl
source [file join [file dirname [info script]] pin_registers.tcl]

proc slice_sink_group { name } {
  switch -regexp -- $name {
    {/u_ram/} { return macros }
    {^u_warp/} { return warp }
    {^u_integ/} { return integ }
    {^u_banks/} { return capture }
    {^u_bist/} { return bist }
    default { return pins }
  }
}

# Setup is judged at the slow corner and hold at the fast one, with the
# SDC's derates and uncertainty.
proc slice_report_timing { stage } {
  puts "ogm_slice $stage: worst slack, all corners"
  report_worst_slack -max
  report_tns -max
  report_worst_slack -min
  report_tns -min
  puts "ogm_slice $stage: setup violations [sta::endpoint_violation_count max],\
    hold violations [sta::endpoint_violation_count min]"

  # clock tree
  report_clock_skew -setup -scenes slow
  report_clock_skew -hold -scenes fast
  report_clock_latency -scenes slow
  report_clock_latency -scenes fast
  set arrivals [dict create]
  dict for {clock pins} [::clock_arrival::latencies] {
    dict for {pin corners} $pins {
      set group [slice_sink_group [sta::get_full_name $pin]]
      dict for {corner time} $corners {
        dict lappend arrivals "$corner $group" [expr { 1e12 * $time }]
        dict lappend arrivals "$corner all" [expr { 1e12 * $time }]
      }
    }
  }
  set slews [lmap pin [all_registers -clock_pins] { get_property $pin slew_max }]
  puts [format "ogm_slice $stage: clock pin slew at most %.1f ps" [tcl::mathfunc::max {*}$slews]]
  foreach key [lsort [dict keys $arrivals]] {
    set times [dict get $arrivals $key]
    puts [format "ogm_slice $stage: clock arrival %-14s %5d sinks, min %6.1f mean %6.1f max %6.1f ps" \
      $key [llength $times] [tcl::mathfunc::min {*}$times] \
      [expr { [tcl::mathop::+ {*}$times] / [llength $times] }] [tcl::mathfunc::max {*}$times]]
  }

  # worst paths
  report_checks -path_delay max -scenes slow -group_path_count 10 -format end
  report_checks -path_delay max -scenes slow -fields {slew cap fanout} -format full_clock
  report_checks -path_delay min -scenes fast -group_path_count 10 -format end
  report_checks -path_delay min -scenes fast -fields {slew cap fanout} -format full_clock
  report_check_types -max_slew -max_capacitance -max_fanout -violators
  report_design_area
  slice_report_pin_registers $stage
}
