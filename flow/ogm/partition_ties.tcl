# partition tie-offs
# Synthesis ties each constant bit of the warp coefficients with one cell for
# all eight partitions, and in the fourth top layout such a cell drove 740 um
# of wire with up to 2 ns of slew at the partitions' pins. Each partition pin
# gets a tie cell of its own beside it.
set block [ord::get_db_block]
set core [$block getCoreArea]
set partition_ties 0
foreach inst [$block getInsts] {
  if { ![string match TIE* [[$inst getMaster] getName]] } {
    continue
  }
  foreach output [$inst getITerms] {
    set net [$output getNet]
    if { ![$output isOutputSignal] || $net == "NULL" } {
      continue
    }
    set loads {}
    foreach load [$net getITerms] {
      if { [[[$load getInst] getMaster] getName] == "ogm_slice" } {
        lappend loads $load
      }
    }
    foreach load $loads {
      incr partition_ties
      set tie [odb::dbInst_create $block [$inst getMaster] partition_tie_$partition_ties]
      set tie_net [odb::dbNet_create $block partition_tie_net_$partition_ties]
      $load disconnect
      $load connect $tie_net
      [$tie findITerm [[$output getMTerm] getName]] connect $tie_net
      set pin [$load getBBox]
      set x [expr { min(max(([$pin xMin] + [$pin xMax]) / 2, [$core xMin]), [$core xMax] - [[$tie getMaster] getWidth]) }]
      set y [expr { min(max(([$pin yMin] + [$pin yMax]) / 2, [$core yMin]), [$core yMax] - [[$tie getMaster] getHeight]) }]
      $tie setLocation $x $y
      $tie setPlacementStatus PLACED
    }
    if { [llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0 } {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      break
    }
  }
}
global_connect
puts "ogm partition ties: $partition_ties tie cells at partition pins"
