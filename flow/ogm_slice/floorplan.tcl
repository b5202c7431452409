set block [ord::get_db_block]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_top [ord::dbu_to_microns [$core yMax]]
set site_width [ord::dbu_to_microns [[lindex [$block getRows] 0] getSpacing]]

# banks by buffer and bank index
set banks [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master getName] != "fakeram_256x64" } {
    continue
  }
  if { ![regexp {g_buffer\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> buffer bank] } {
    utl::error FLW 910 "no buffer and bank index in macro [$inst getName]"
  }
  dict set banks $buffer $bank $inst
  set macro_width [ord::dbu_to_microns [$master getWidth]]
  set macro_height [ord::dbu_to_microns [$master getHeight]]
}
if { [dict size $banks] != 2 || [dict size [dict get $banks 0]] != 4 || [dict size [dict get $banks 1]] != 4 } {
  utl::error FLW 911 "expected banks 0 to 3 of buffers 0 and 1"
}

# macro block
# Buffer 0 is mirrored so that both macros of a bank turn their pin edge to
# the channel between them, where the capture registers and the buffer
# selection sit. Pairs stand back to back, and the block is flush with the
# north core edge so that the band below it stays whole for the lanes.
set channel 15.0
# The rows stand 0.096 um apart: with the rows abutting, a wire on the pin
# next to a macro's lower edge (rd_out[0]) lies 0.048 um from the M4
# obstruction of the macro below, where wide metal needs 0.072 um. The gap
# keeps the pins on the 0.048 um M4 grid.
set row_gap 0.096
set pair_width [expr { 2 * $macro_width + $channel }]
set block_width [expr { 2 * $pair_width }]
set block_left [expr { $core_left + $site_width \
  * round(($core_right - $core_left - $block_width) / 2 / $site_width) }]

foreach bank {0 1 2 3} {
  set row [expr { $bank / 2 }]
  set pair [expr { $bank % 2 }]
  set x [expr { $block_left + $pair * $pair_width }]
  set y [expr { $core_top - ($row + 1) * $macro_height - $row * $row_gap }]
  place_macro -macro_name [[dict get $banks 0 $bank] getName] -location [list $x $y] -orientation MY
  place_macro -macro_name [[dict get $banks 1 $bank] getName] \
    -location [list [expr { $x + $macro_width + $channel }] $y] -orientation R0
}

foreach buffer {0 1} {
  foreach bank {0 1 2 3} {
    set inst [dict get $banks $buffer $bank]
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    if { $bank < 2 && [$box yMax] != [$core yMax] } {
      utl::error FLW 913 "macro [$inst getName] is not flush with the north core edge;\
        the core's top must lie on the macro's 0.048 um pin grid"
    }
    puts [format "ogm_slice macro buffer %d bank %d: %s at (%.3f, %.3f)" $buffer $bank \
      [$inst getOrient] [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
  }
}

# region budgets
# Cell area after scan swap, plus a fifth for the clock tree and the repair
# and hold buffers still to come, is planned against each region's area.
source $::env(SLICE_FLOW_DIR)/regions.tcl
set regions [slice_regions $block]
set planned [dict create lanes 0.0 control 0.0 channels 0.0]
foreach inst [$block getInsts] {
  if { [string match CORE* [[$inst getMaster] getType]] } {
    set region [slice_planned_region [$inst getName]]
    dict set planned $region [expr { [dict get $planned $region] + [slice_cell_area $inst] }]
  }
}
foreach region {lanes control channels} {
  set area [slice_region_area [dict get $regions $region]]
  set density [expr { 1.2 * [dict get $planned $region] / $area }]
  puts [format "ogm_slice region %-8s area %8.1f um2, cells %7.1f um2, planned density %4.1f%%" \
    $region $area [dict get $planned $region] [expr { 100 * $density }]]
  if { $density > 0.6 } {
    utl::warn FLW 912 "region $region is planned above 60% density"
  }
}

