# ECO after routing, second session: the changes that repair.tcl wrote down
# are made on the routed database inside an incremental global route, the
# nets that they touch lose their wires and are routed again globally, and
# every other net keeps its wires and guides; the flow's detailed route
# follows.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set db [ord::get_db]

set channel [open $::env(RESULTS_DIR)/eco_changes.tsv]
set rows [split [string trim [read $channel]] \n]
close $channel
proc master_of { name } {
  set master [$::db findMaster $name]
  if { $master == "NULL" } {
    utl::error FLW 996 "no master $name"
  }
  return $master
}
# cells and nets first, then the pins
eco_route_start
set nets {}
set cells 0
set masters 0
foreach row $rows {
  set fields [split $row \t]
  switch [lindex $fields 0] {
    cell {
      lassign $fields kind name master x y orient
      set inst [odb::dbInst_create $block [master_of $master] $name]
      if { $inst == "NULL" } {
        utl::error FLW 997 "cannot make the cell $name"
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr cells
    }
    master {
      lassign $fields kind name master x y orient
      set inst [$block findInst $name]
      if { $inst == "NULL" } {
        utl::error FLW 997 "no cell $name to change"
      }
      if { [[$inst getMaster] getName] ne $master } {
        $inst swapMaster [master_of $master]
      }
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr masters
    }
    net {
      set name [lindex $fields 1]
      set net [$block findNet $name]
      if { $net == "NULL" } {
        set net [odb::dbNet_create $block $name]
      }
      dict set nets $name $net
    }
    pin {}
    default {
      utl::error FLW 998 "cannot read the change $row"
    }
  }
}
set pins 0
foreach row $rows {
  set fields [split $row \t]
  if { [lindex $fields 0] ne "pin" } {
    continue
  }
  lassign $fields kind inst_name mterm net_name
  set inst [$block findInst $inst_name]
  if { $inst == "NULL" } {
    utl::error FLW 997 "no cell $inst_name for its pin $mterm"
  }
  set iterm [$inst findITerm $mterm]
  set net [dict get $nets $net_name]
  if { [$iterm getNet] != $net } {
    if { [$iterm getNet] != "NULL" } {
      $iterm disconnect
    }
    $iterm connect $net
    incr pins
  }
}
puts "ogm eco: $cells new cells, $masters cells changed or moved, $pins pins connected anew, [dict size $nets] nets to route again"
# The first one-pass ECO routed every net globally again with the unchanged
# wires kept, and its detailed route stopped on an SI pin of u_xform, a load
# of a buffer that the resizer had changed, with no access point (DRT-1231);
# the second laid every wire again, and the flow's final report then gave
# -37.3 ps of setup where the repair session had left -13.8 ps.
eco_route_end repair [dict values $nets]
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
