# port register leaves
# The port registers sit along the die's east and west edges, at the ends of
# the tree's longest branches. After routing, the fourth top layout clocked
# them 40 to 67 ps after the mean at the slow corner, where sign-off allows
# 50, though the placement estimate that the tree is built on put them on the
# mean. The few on the mean after routing lay in the spine, and one buffer
# earlier still keeps them within 50 ps. Every leaf that clocks a port
# register therefore hangs on its parent's input net, one buffer earlier.

# registers that a port reaches through logic alone, as the port's timing
# paths do
proc port_walk { net direction } {
  set found {}
  set queue [list $net]
  set seen {}
  while { [llength $queue] > 0 } {
    set queue [lassign $queue net]
    if { $net == "NULL" || [dict exists $seen [$net getName]] } {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if { $direction == "in" && [$iterm isInputSignal] } {
        if { [regexp {^(DFF|SDF)} $master] } {
          if { [[$iterm getMTerm] getName] == "D" } {
            lappend found [$inst getName]
          }
        } elseif { ![regexp {^(DLL|DHL|ICG|TIE|ogm_slice|fakeram)} $master] } {
          foreach output [$inst getITerms] {
            if { [$output isOutputSignal] } {
              lappend queue [$output getNet]
            }
          }
        }
      } elseif { $direction == "out" && [$iterm isOutputSignal] } {
        if { [regexp {^(DFF|SDF)} $master] } {
          lappend found [$inst getName]
        } elseif { ![regexp {^(DLL|DHL|ICG|TIE|ogm_slice|fakeram)} $master] } {
          foreach input [$inst getITerms] {
            if { [$input isInputSignal] } {
              lappend queue [$input getNet]
            }
          }
        }
      }
    }
  }
  return $found
}

set block [ord::get_db_block]
set port_registers {}
foreach bterm [$block getBTerms] {
  if { [regexp {^(clk|reg_clk|rst_n|reg_rst_n|scan_.*|test_.*)$} [$bterm getName]] } {
    continue
  }
  set direction [expr { [$bterm getIoType] == "INPUT" ? "in" : "out" }]
  foreach name [port_walk [$bterm getNet] $direction] {
    dict set port_registers $name 1
  }
}

set lifted 0
set port_leaf_registers 0
set parents {}
foreach leaf [$block getInsts] {
  set output [$leaf findITerm Y]
  if { ![regexp {^BUF} [[$leaf getMaster] getName]] || $output == "NULL" || [$output getNet] == "NULL"
       || [[$output getNet] getSigType] != "CLOCK" } {
    continue
  }
  set ports 0
  foreach sink [[$output getNet] getITerms] {
    set inst [$sink getInst]
    if { [[$sink getMTerm] getName] == "CLK" && [regexp {^(DFF|SDF)} [[$inst getMaster] getName]] } {
      if { [dict exists $port_registers [$inst getName]] } {
        incr ports
      }
    }
  }
  if { $ports == 0 } {
    continue
  }
  set input [$leaf findITerm A]
  set parent [[$input getNet] getFirstOutput]
  if { $parent == "NULL" || ![regexp {^BUF} [[[$parent getInst] getMaster] getName]] } {
    continue
  }
  $input disconnect
  $input connect [[[$parent getInst] findITerm A] getNet]
  dict set parents [[$parent getInst] getName] 1
  incr lifted
  incr port_leaf_registers $ports
}

# a parent left without loads goes
# By name: the order of the handles follows the session's memory, and the
# order of deletion sets the order of the cells that repair adds later.
foreach name [lsort [dict keys $parents]] {
  set parent [$block findInst $name]
  set output [[$parent findITerm Y] getNet]
  if { [llength [$output getITerms]] == 1 } {
    odb::dbInst_destroy $parent
    odb::dbNet_destroy $output
  }
}
puts "ogm port leaves: [dict size $port_registers] port registers, $lifted leaves with $port_leaf_registers of them lifted one buffer"
