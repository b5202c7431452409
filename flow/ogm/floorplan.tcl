# partition outline
set slice_master [[ord::get_db] findMaster ogm_slice]
if { $slice_master == "NULL" } {
  utl::error FLW 901 "ogm_slice has no abstract view"
}
set ::slice_width [ord::dbu_to_microns [$slice_master getWidth]]
set ::slice_height [ord::dbu_to_microns [$slice_master getHeight]]

# array pitch and margins
# Channels, spine and margins are at most 12 um. Columns step by 0.432 um, a
# whole number of placement sites and of M5 tracks, so that the pins of every
# copy, mirrored or not, sit on the top's M5 tracks. Rows step by the row
# height.
proc snap_down { value step } {
  return [expr { floor($value / $step + 1e-6) * $step }]
}
set gap 12.0
set column_step 0.432
set row_step 0.270
set ::slice_pitch_x [snap_down [expr { $::slice_width + $gap }] $column_step]
set ::slice_pitch_y [snap_down [expr { $::slice_height + $gap }] $row_step]
set ::slice_margin_x [snap_down $gap $column_step]
set ::slice_margin_y [snap_down $gap $row_step]

# die and core
# The flow reads DIE_AREA and CORE_AREA after this hook. The core keeps a
# small inset, so that the spine and the channels run out to the pins.
set die_width [expr { 2 * $::slice_margin_x + 3 * $::slice_pitch_x + $::slice_width }]
set die_height [expr { 2 * $::slice_margin_y + $::slice_pitch_y + $::slice_height }]
set core_inset 2.16
set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $core_inset $core_inset \
  [expr { $die_width - $core_inset }] [expr { $die_height - $core_inset }]]

puts [format "ogm floorplan: partition %.3f x %.3f um, pitch %.3f um, channel %.3f um, spine %.3f um" \
  $::slice_width $::slice_height $::slice_pitch_x \
  [expr { $::slice_pitch_x - $::slice_width }] [expr { $::slice_pitch_y - $::slice_height }]]
puts [format "ogm floorplan: die %.3f x %.3f um, margins %.3f um (x) and %.3f um (y)" \
  $die_width $die_height $::slice_margin_x $::slice_margin_y]
