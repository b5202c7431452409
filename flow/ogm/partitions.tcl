# partition array
# Partitions 0 to 3 form the north row in R0 and 4 to 7 the south row in MX,
# west to east, so every partition's pin edge faces the spine.
set slices {}
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ogm_slice" } {
    lappend slices $inst
  }
}
if { [llength $slices] != 8 } {
  utl::error FLW 902 "expected 8 ogm_slice instances, found [llength $slices]"
}

foreach inst $slices {
  if { ![regexp {(\d+)\D*$} [$inst getName] -> index] || $index > 7 } {
    utl::error FLW 903 "no partition index in [$inst getName]"
  }
  set x [expr { $::slice_margin_x + ($index % 4) * $::slice_pitch_x }]
  if { $index < 4 } {
    set y [expr { $::slice_margin_y + $::slice_pitch_y }]
    set orientation R0
  } else {
    set y $::slice_margin_y
    set orientation MX
  }
  place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  puts [format "ogm partition %s: %s at (%.3f, %.3f)" [$inst getName] $orientation \
    [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
}
