set odb $env(POWER_ODB)
set sdc $env(POWER_SDC)
set spef $env(POWER_SPEF)
set power_file $env(POWER_FILE)
set estimate [expr { [info exists env(IR_ESTIMATE)] && $env(IR_ESTIMATE) eq "1" }]

proc fail { message } {
  puts "ir-map: FAIL power of $::odb, $message"
  exit 1
}

foreach file [list $odb $sdc {*}$env(IR_LIBRARIES)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
if { !$estimate && ![file readable $spef] } {
  fail "cannot read $spef"
}

# design at the typical corner, as signoff's power check takes it
foreach library $env(IR_LIBRARIES) {
  read_liberty $library
}
read_db $odb
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
read_sdc $sdc
if { $estimate } {
  estimate_parasitics -placement
} else {
  read_spef $spef
}

set scene [sta::cmd_scene]
set total 0.0
set channel [open $power_file w]
if { [info exists env(POWER_INSTANCES)] } {
  # measured power
  # Sign-off's power check simulates the bench's workload on the final
  # netlist over the warp pass (the power window of the level's limits) and
  # lists each instance's power. Names are compared without escapes.
  set instances_file $env(POWER_INSTANCES)
  if { ![file readable $instances_file] } {
    fail "cannot read $instances_file"
  }
  set listed [dict create]
  set listed_w 0.0
  set input [open $instances_file]
  gets $input header
  if { [lindex [split $header \t] 0] ne "instance" || [lindex [split $header \t] end] ne "total_w" } {
    close $input
    fail "unexpected header in $instances_file: $header"
  }
  while { [gets $input line] >= 0 } {
    set fields [split $line \t]
    set watts [lindex $fields end]
    if { [llength $fields] != 6 || ![string is double -strict $watts] } {
      close $input
      fail "unparsed line in $instances_file: $line"
    }
    dict set listed [string map {\\ ""} [lindex $fields 0]] $watts
    set listed_w [expr { $listed_w + $watts }]
  }
  close $input
  foreach inst [[ord::get_db_block] getInsts] {
    set key [string map {\\ ""} [$inst getName]]
    if { ![dict exists $listed $key] } {
      continue
    }
    set watts [dict get $listed $key]
    dict unset listed $key
    if { $watts > 0 } {
      puts $channel "[$inst getName]\t$watts"
      set total [expr { $total + $watts }]
    }
  }
  close $channel
  set unmatched_w 0.0
  dict for {name watts} $listed {
    set unmatched_w [expr { $unmatched_w + $watts }]
  }
  if { $listed_w <= 0 || $unmatched_w > 0.001 * $listed_w } {
    fail [format "%.3f of %.3f mW in %s name no instance of the database" \
      [expr { $unmatched_w * 1e3 }] [expr { $listed_w * 1e3 }] $instances_file]
  }
  puts [format "ir-map power of %s from the workload's warp pass: %.3f mW in %s, %.4f mW of %s unmatched" \
    [[ord::get_db_block] getName] [expr { $total * 1e3 }] $power_file [expr { $unmatched_w * 1e3 }] $instances_file]
  exit 0
}

# static activity
# Without the workload's power, the inputs toggle at 0.1 a cycle with a duty
# of 0.5 and OpenSTA carries that through the logic. This sets how the power
# spreads over the cells; the maps scale its total to the warp-pass figure.
set_power_activity -input -activity 0.1 -duty 0.5

foreach inst [[ord::get_db_block] getInsts] {
  set instance [sta::find_instance [$inst getName]]
  if { $instance eq "NULL" } {
    continue
  }
  set watts [lindex [sta::instance_power $instance $scene] 3]
  if { $watts > 0 } {
    puts $channel "[$inst getName]\t$watts"
    set total [expr { $total + $watts }]
  }
}
close $channel
if { $total <= 0 } {
  fail "no instance has power"
}
puts [format "ir-map power of %s with the static activity: %.3f mW in %s" \
  [[ord::get_db_block] getName] [expr { $total * 1e3 }] $power_file]
