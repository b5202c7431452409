set block [ord::get_db_block]

# scan flops by location
# The west half of the flops forms chain 0 and the east half chain 1. Each
# half is walked in an even number of columns, up the first and down the
# next, so both ends of a chain lie near the south edge and its pins.
set flops {}
foreach inst [$block getInsts] {
  if { [string match SDFH* [[$inst getMaster] getName]] } {
    set box [$inst getBBox]
    lappend flops [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }] $inst]
  }
}
set flops [lsort -integer -index 0 $flops]
set half [expr { ([llength $flops] + 1) / 2 }]
set column_target [ord::microns_to_dbu 20.0]

foreach chain {0 1} members [list [lrange $flops 0 $half-1] [lrange $flops $half end]] {
  set west [lindex $members 0 0]
  set east [expr { [lindex $members end 0] + 1 }]
  set columns [expr { 2 * max(1, round(($east - $west) / 2.0 / $column_target)) }]
  set column_width [expr { ($east - $west + $columns - 1) / $columns }]

  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set in_column [lmap flop $members {
      set index [expr { ([lindex $flop 0] - $west) / $column_width }]
      if { $index != $column } continue
      set flop
    }]
    if { $column % 2 == 0 } {
      lappend order {*}[lsort -integer -index 1 $in_column]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 1 $in_column]
    }
  }

  # The last flop drives scan_out directly, so it must be one whose QN
  # net reaches no other port.
  set last [llength $order]
  while { [incr last -1] >= 0 } {
    if { [llength [[[[lindex $order $last 2] findITerm QN] getNet] getBTerms]] == 0 } {
      break
    }
  }
  if { $last < 0 } {
    utl::error FLW 930 "chain $chain has no flop that can drive scan_out\[$chain\]"
  }
  set order [concat [lreplace $order $last $last] [list [lindex $order $last]]]

  # stitch
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set previous [$scan_in getNet]
  if { $previous == "NULL" } {
    set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
    $scan_in connect $previous
  }
  foreach flop $order {
    set inst [lindex $flop 2]
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $previous
    set previous [[$inst findITerm QN] getNet]
  }

  # The RTL ties the scan outputs low until the chains exist.
  set tie_net [$scan_out getNet]
  $scan_out disconnect
  if { $tie_net != "NULL" && [llength [$tie_net getBTerms]] == 0 } {
    set drivers [lmap iterm [$tie_net getITerms] { $iterm getInst }]
    if { [llength $drivers] == 1 && [string match TIE* [[[lindex $drivers 0] getMaster] getName]] } {
      odb::dbInst_destroy [lindex $drivers 0]
      odb::dbNet_destroy $tie_net
    }
  }
  $scan_out connect $previous

  puts "ogm_slice scan chain $chain: [llength $order] flops in $columns columns,\
    from [[lindex $order 0 2] getName] to [[lindex $order end 2] getName]"
}
