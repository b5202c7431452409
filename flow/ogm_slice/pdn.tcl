set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]

# supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# reserved M6 bands
# Three equal bands, together at least a third of the die height, are kept
# free on M6 for the top's horizontal buses. Each is a whole number of M6
# strap pitches, with its edges midway between strap pairs, so every M6 strap
# lies wholly inside a band or wholly outside.
set strap_pitch 4.16
set strap_offset 0.513
set strap_width 0.288
set strap_spacing 0.096
set gap_middle [expr { $strap_offset - $strap_width / 2 + $strap_pitch / 2 \
  + $strap_width + $strap_spacing / 2 }]
set die_height [ord::dbu_to_microns [$die dy]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set band_pitches [expr { int(ceil($die_height / 9 / $strap_pitch)) }]
set m6 [[ord::get_db_tech] findLayer M6]
foreach sixth {1 3 5} {
  set center [expr { $sixth * $die_height / 6 }]
  set step [expr { round(($center - $core_bottom - $gap_middle) / $strap_pitch - $band_pitches / 2.0) }]
  set low [expr { $core_bottom + $gap_middle + $step * $strap_pitch }]
  set high [expr { $low + $band_pitches * $strap_pitch }]
  odb::dbObstruction_create $block $m6 [$die xMin] [ord::microns_to_dbu $low] \
    [$die xMax] [ord::microns_to_dbu $high]
  puts [format "ogm_slice M6 band: y %.3f to %.3f" $low $high]
}

# core grid
# M1 rails are doubled on M2, as the platform's own grid does, for via
# landing to the M5 straps.
define_pdn_grid -name core -voltage_domains CORE -pins M6
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.216 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width $strap_width -spacing $strap_spacing \
  -pitch $strap_pitch -offset $strap_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# macro supply pins
# The macros' supply pins run along them on M4, under the core grid's M5
# straps, which join them here.
define_pdn_grid -name macros -voltage_domains CORE -macro -cells fakeram_256x64 \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid macros -layers {M4 M5}
