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

# static activity
# No activity file from the warp pass exists for the netlists, so the inputs
# toggle at 0.1 a cycle with a duty of 0.5 and OpenSTA carries that through
# the logic. This sets how the power spreads over the cells; the maps scale
# its total to the warp-pass figure.
set_power_activity -input -activity 0.1 -duty 0.5

set scene [sta::cmd_scene]
set total 0.0
set channel [open $power_file w]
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
