source $::env(OGM_FLOW_DIR)/array.tcl
set block [ord::get_db_block]
set array [partition_array]
set spine_low [dict get $array spine_low]
set spine_high [dict get $array spine_high]
set core [$block getCoreArea]
set core_left [ord::dbu_to_microns [$core xMin]]
set core_right [ord::dbu_to_microns [$core xMax]]
set core_bottom [ord::dbu_to_microns [$core yMin]]
set core_centre [expr { ($core_left + $core_right) / 2 }]
lassign [lindex [dict get $array south_channels] 1] channel_west channel_east

# cell and row area
proc cell_area { insts } {
  set area 0.0
  foreach inst $insts {
    set master [$inst getMaster]
    set area [expr { $area + [ord::dbu_to_microns [$master getWidth]] \
      * [ord::dbu_to_microns [$master getHeight]] }]
  }
  return $area
}

proc row_area { box } {
  lassign $box x0 y0 x1 y1
  set area 0.0
  foreach row [[ord::get_db_block] getRows] {
    set bbox [$row getBBox]
    set width [expr { min($x1, [ord::dbu_to_microns [$bbox xMax]]) \
      - max($x0, [ord::dbu_to_microns [$bbox xMin]]) }]
    set height [expr { min($y1, [ord::dbu_to_microns [$bbox yMax]]) \
      - max($y0, [ord::dbu_to_microns [$bbox yMin]]) }]
    if { $width > 0 && $height > 0 } {
      set area [expr { $area + $width * $height }]
    }
  }
  return $area
}

# leaf instances of RTL modules
# Synthesis keeps every module instance as a module of its own, named after
# the RTL module and its path, so the groups are found by module name.
proc module_instances { module } {
  set insts [$module getInsts]
  foreach child [$module getChildren] {
    lappend insts {*}[module_instances [$child getMaster]]
  }
  return $insts
}

# Instances are sorted by name, never by their handles, whose order follows
# the session's memory and would change from run to run.
proc by_name { insts } {
  set named {}
  foreach inst $insts {
    dict set named [$inst getName] $inst
  }
  return [lmap name [lsort [dict keys $named]] { dict get $named $name }]
}

proc instances_of { names } {
  set insts {}
  foreach name $names {
    set found 0
    foreach module [[ord::get_db_block] getModules] {
      if { [lindex [split [$module getName] "\$"] 0] == $name } {
        lappend insts {*}[module_instances $module]
        set found 1
      }
    }
    if { !$found } {
      utl::error FLW 906 "no instance of module $name"
    }
  }
  return $insts
}

# port registers
# The registers that sample or drive the named ports directly. The logic
# around them, such as the credits and the raw port reset, is left to the
# placer, since it also reaches the spine centre and the reset pin.
proc port_registers { patterns } {
  set insts {}
  foreach port [get_ports $patterns] {
    set net [[[ord::get_db_block] findBTerm [get_full_name $port]] getNet]
    foreach iterm [$net getITerms] {
      if { [[[$iterm getInst] getMaster] isSequential] } {
        lappend insts [$iterm getInst]
      }
    }
  }
  return [by_name $insts]
}

# region sized to its cells
# The box grows from its anchor in 2 um steps until its rows hold the group's
# cell area, plus a fifth for the clock tree and repair, at the placement
# density. grow gives the unit move of each box edge as {x0 y0 x1 y1}.
proc make_region { name insts box grow } {
  set area [cell_area $insts]
  set needed [expr { 1.2 * $area / $::env(PLACE_DENSITY) }]
  while { [row_area $box] < $needed } {
    set box [lmap edge $box step $grow { expr { $edge + 2.0 * $step } }]
  }

  set block [ord::get_db_block]
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  lassign [lmap edge $box { ord::microns_to_dbu $edge }] x0 y0 x1 y1
  odb::dbBox_create $region $x0 $y0 $x1 $y1
  set group [odb::dbGroup_create $region $name]
  foreach inst $insts {
    $group addInst $inst
  }
  puts [format "ogm region %-7s (%.1f %.1f) (%.1f %.1f): %5d cells, %6.1f um2 in %7.1f um2 of rows" \
    $name {*}$box [llength $insts] $area [row_area $box]]
}

# placement groups
# The register port's synchronizers and the test access go to the south
# edge, wherever their module sits in the hierarchy.
set south [by_name [instances_of {ogm_reg_cdc ogm_test ogm_sync}]]
set west [port_registers {stereo_*}]
set east [port_registers {odom_* path_* result_*}]
set assigned [dict create]
foreach inst [concat $south $east] {
  dict set assigned $inst 1
}
set centre {}
foreach inst [by_name [instances_of {ogm_distrib ogm_xform ogm_path ogm_reduce ogm_regs}]] {
  if { ![dict exists $assigned $inst] } {
    lappend centre $inst
  }
}

# regions
# The centre region spans the spine about the die's centre line, the port
# regions start at the spine's ends, and the south region climbs the central
# channel of the south row from the die's edge.
make_region centre $centre [list $core_centre $spine_low $core_centre $spine_high] {-1 0 1 0}
make_region west $west [list $core_left $spine_low $core_left $spine_high] {0 0 1 0}
make_region east $east [list $core_right $spine_low $core_right $spine_high] {-1 0 0 0}
make_region south $south [list $channel_west $core_bottom $channel_east $core_bottom] {0 0 0 1}
