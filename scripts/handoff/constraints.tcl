source [file join [file dirname [info script]] common.tcl]
set mode $::env(HANDOFF_MODE)

# Both sign-off corners are loaded, as in the flow, because the reference
# register of the port budgets is the one nearest the mean at every corner.
set corners {slow fast}
read_corners $corners
read_db $::env(HANDOFF_DATABASE)
check_block_libraries
foreach corner $corners {
  read_spef -corner $corner $views/${design}_$corner.spef
}

set ::clock_tree_built 1
source $::env(HANDOFF_SDC)

# reference registers
foreach clock [all_clocks] {
  if { ![get_property $clock is_propagated] } {
    utl::error FLW 991 "clock [get_name $clock] is not propagated in $mode mode"
  }
}
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "handoff $design $mode: budgets on $clock refer to $pin"
}

set constraints $views/${design}_$mode.sdc
write_sdc -no_timestamp $constraints
view_written $constraints

# A budget without a reference register counts from the ideal clock edge,
# so every port delay in the written file must name one.
set channel [open $constraints]
set budgets 0
set unreferenced 0
foreach line [split [read $channel] \n] {
  if { [regexp {^set_(input|output)_delay } $line] } {
    incr budgets
    if { ![string match "* -reference_pin *" $line] } {
      incr unreferenced
    }
  }
}
close $channel
if { $budgets == 0 || $unreferenced > 0 } {
  utl::error FLW 992 "$constraints has $unreferenced of $budgets port delays without a reference register"
}
puts "handoff $design $mode: $budgets port delays, each on a reference register"
puts "handoff: $mode constraints of $design done"
