read_db $env(PLACED_ODB)
set block [ord::get_db_block]

# buffer 1 bank 0 off the north edge
foreach inst [$block getInsts] {
  if { [regexp {g_buffer\\?\[1\\?\]\.g_bank\\?\[0\\?\]} [$inst getName]] && [[$inst getMaster] getType] == "BLOCK" } {
    set macro $inst
  }
}
lassign [$macro getLocation] x y
set y [expr { $y - [ord::microns_to_dbu 4.32] }]
$macro setPlacementStatus PLACED
$macro setLocation $x $y
$macro setPlacementStatus FIRM
puts "moved [$macro getName] to ([ord::dbu_to_microns $x], [ord::dbu_to_microns $y])"

write_db $env(MOVED_ODB)
