# Regions of the partition floorplan, taken from the placed macro block:
# lanes (the band below the block and the lower strips beside it), control
# (the upper strips) and channels (between the macros of each bank).
proc slice_regions { block } {
  set core [$block getCoreArea]
  set macros {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getType] == "BLOCK" } {
      lappend macros [$inst getBBox]
    }
  }
  if { [llength $macros] == 0 } {
    error "no macros placed"
  }

  set left [tcl::mathfunc::min {*}[lmap box $macros { $box xMin }]]
  set right [tcl::mathfunc::max {*}[lmap box $macros { $box xMax }]]
  set bottom [tcl::mathfunc::min {*}[lmap box $macros { $box yMin }]]
  set middle [tcl::mathfunc::min {*}[lmap box $macros { $box yMax }]]
  set top [tcl::mathfunc::max {*}[lmap box $macros { $box yMax }]]

  set lower_row [lsort -integer -index 0 [lmap box $macros {
    if { [$box yMin] != $bottom } continue
    list [$box xMin] [$box xMax]
  }]]
  set channels {}
  foreach first [lrange $lower_row 0 end-1] second [lrange $lower_row 1 end] {
    if { [lindex $second 0] > [lindex $first 1] } {
      lappend channels [list [lindex $first 1] $bottom [lindex $second 0] $top]
    }
  }

  return [dict create \
    lanes [list \
      [list [$core xMin] [$core yMin] [$core xMax] $bottom] \
      [list [$core xMin] $bottom $left $middle] \
      [list $right $bottom [$core xMax] $middle]] \
    control [list \
      [list [$core xMin] $middle $left [$core yMax]] \
      [list $right $middle [$core xMax] [$core yMax]]] \
    channels $channels]
}

# The region that the floorplan plans for an instance, from its hierarchy.
# Pin registers at the top level belong with the lanes, along the south edge.
proc slice_planned_region { name } {
  switch -regexp -- $name {
    {^u_warp/} { return lanes }
    {^u_(integ|query|ctrl|bist)/} { return control }
    {^u_banks/} { return channels }
    default { return lanes }
  }
}

proc slice_region_area { boxes } {
  set area 0.0
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    set area [expr { $area + [ord::dbu_to_microns [expr { $x2 - $x1 }]] \
      * [ord::dbu_to_microns [expr { $y2 - $y1 }]] }]
  }
  return $area
}

proc slice_cell_area { inst } {
  set master [$inst getMaster]
  return [expr { [ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]] }]
}
