# spine and channels
# The dict holds, in microns, the spine's bounds (spine_low, spine_high) and
# the {west east} edges of the south row's channels (south_channels), west to
# east.
proc partition_array { } {
  set north {}
  set south {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] != "ogm_slice" } {
      continue
    }
    set box [$inst getBBox]
    set outline [list \
      [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]] \
      [ord::dbu_to_microns [$box xMax]] [ord::dbu_to_microns [$box yMax]]]
    if { [$inst getOrient] == "R0" } {
      lappend north $outline
    } else {
      lappend south $outline
    }
  }
  if { [llength $north] != 4 || [llength $south] != 4 } {
    utl::error FLW 905 "partition rows are not placed as two rows of four"
  }

  set array [dict create \
    spine_low [tcl::mathfunc::max {*}[lmap outline $south { lindex $outline 3 }]] \
    spine_high [tcl::mathfunc::min {*}[lmap outline $north { lindex $outline 1 }]]]
  set outlines [lsort -real -index 0 $south]
  set channels {}
  foreach west [lrange $outlines 0 end-1] east [lrange $outlines 1 end] {
    lappend channels [list [lindex $west 2] [lindex $east 0]]
  }
  dict set array south_channels $channels
  return $array
}
