proc read_powers { file } {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
  set powers [dict create]
  set channel [open $file]
  while { [gets $channel line] >= 0 } {
    set fields [split $line \t]
    if { [llength $fields] != 2 || ![string is double -strict [lindex $fields 1]] } {
      close $channel
      fail "unparsed line in $file: $line"
    }
    dict set powers {*}$fields
  }
  close $channel
  if { [dict size $powers] == 0 } {
    fail "no powers in $file"
  }
  return $powers
}

# PSM adds the power given to set_pdnsim_inst_power to the power that STA
# gives the instance. Every activity is therefore set to zero beforehand, and
# the leakage that STA still gives is taken off here.
proc zero_activity {} {
  set_power_activity -global -density 0 -duty 0.5
  set_power_activity -input -density 0 -duty 0.5
}

proc set_instance_power { name watts } {
  set instance [sta::find_instance $name]
  set base 0.0
  if { $instance ne "NULL" } {
    set base [lindex [sta::instance_power $instance [sta::cmd_scene]] 3]
  }
  set_pdnsim_inst_power -inst $name -power [expr { $watts - $base }]
}

# drop of each instance's supply terminal on one net, as a dict of instance
# name to {volts x y}, with the rise of VSS counted as drop
proc solve { net supply file args } {
  file delete $file
  analyze_power_grid -net $net -voltage_file $file {*}$args
  if { ![file readable $file] } {
    fail "analyze_power_grid wrote no voltages for $net"
  }
  set drops [dict create]
  set channel [open $file]
  gets $channel header
  if { $header ne "Instance,Terminal,Layer,X location,Y location,Voltage" } {
    close $channel
    fail "unexpected header in $file: $header"
  }
  while { [gets $channel line] >= 0 } {
    set fields [split $line ,]
    if { [llength $fields] != 6 || ![string is double -strict [lindex $fields 5]] } {
      close $channel
      fail "unparsed line in $file: $line"
    }
    lassign $fields name terminal layer x y volts
    set drop [expr { $net eq "VSS" ? $volts : $supply - $volts }]
    dict set drops [string map {\\ ""} $name] [list $drop $x $y]
  }
  close $channel
  if { [dict size $drops] == 0 } {
    fail "no voltages in $file"
  }
  return $drops
}

proc worst_of { drops } {
  set worst {}
  dict for {name entry} $drops {
    if { $worst eq "" || [lindex $entry 0] > [lindex $worst 1] } {
      set worst [list $name {*}$entry]
    }
  }
  return $worst
}
