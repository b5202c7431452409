# supply nets
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# partition M6 bands
# The partitions' abstracts leave their M6 bands open for the top's buses.
# Obstructions over the partitions keep the grid's M6 straps out of the bands
# while it is built, and pdn_bands.tcl removes them again.
set m6 [[ord::get_db_tech] findLayer M6]
foreach inst [[ord::get_db_block] getInsts] {
  if { [[$inst getMaster] getName] == "ogm_slice" } {
    set box [$inst getBBox]
    odb::dbObstruction_create [ord::get_db_block] $m6 [$box xMin] [$box yMin] [$box xMax] [$box yMax]
  }
}

# top standard cells
# The rails and the M5 and M6 straps stop at the partitions, so they are left
# in the spine, the channels and the margins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}

# M7 straps
# They cross every partition and drop onto its M6 supply pins. VDD and VSS
# alternate every 5.44 um (85 M7 tracks), which leaves 90% of M7 to signals.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.896 -pitch 10.88 -offset 3.104

# M7 pair over each partition's centre line
# Sign-off's drop analysis feeds a partition's current in at the middle of
# each of its M6 supply pins. Without a strap there, that current ran up to
# 1.7 um along the 0.288 um pin to the nearest one, and the drop was 2.21%.
# The pitch is the partitions' 187.488 um rounded to M7 tracks, and the
# straps above are offset so that none comes within 0.3 um of a pair.
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 0.096 -pitch 187.52 -offset 96.928 \
  -number_of_straps 4
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078

# M8 and M9 mesh
# Straps of 1.6 um alternate every 3.2 um, so each 16 um bump pad on the
# 50 um grid covers at least two straps of its own net wherever it falls.
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 1.6 -pitch 6.4 -offset 0.8
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# partition supply pins
define_pdn_grid -name slices -macro -cells ogm_slice -voltage_domains CORE \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid slices -layers {M6 M7} -cut_pitch 0.078
