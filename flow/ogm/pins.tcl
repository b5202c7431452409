source $::env(OGM_FLOW_DIR)/array.tcl
set array [partition_array]
set spine_low [dict get $array spine_low]
set spine_high [dict get $array spine_high]
lassign [lindex [dict get $array south_channels] 1] channel_west channel_east

# pin groups by port prefix
set pin_groups [list \
  [list left:$spine_low-$spine_high {stereo_*}] \
  [list right:$spine_low-$spine_high {odom_* path_* result_*}] \
  [list bottom:$channel_west-$channel_east {reg_* scan_* test_* clk rst_n}]]

foreach group $pin_groups {
  lassign $group region patterns
  set_io_pin_constraint -region $region -pin_names [get_ports $patterns]
}

# every signal port belongs to a group
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [[$bterm getNet] getSigType] in {POWER GROUND} } {
    continue
  }
  set name [$bterm getName]
  set grouped 0
  foreach group $pin_groups {
    foreach pattern [lindex $group 1] {
      if { [string match $pattern $name] } {
        set grouped 1
      }
    }
  }
  if { !$grouped } {
    utl::error FLW 904 "port $name has no pin region"
  }
}
