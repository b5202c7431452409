# leaf buffers at their registers
# The top of the tree is H-shaped, and for the sparse registers on the root
# clock (mostly pin registers) it leaves some leaf buffers at branch points up
# to 90 um from their registers, or gives one buffer registers 85 um apart.
# After routing their clock pins saw up to 110 ps of slew at the typical
# corner, where sign-off allows 60. Each leaf's registers are split into
# groups no wider than 24 um, every group gets its own copy of the leaf
# buffer in its middle, and the tree's dummy loads stay with the first.
proc clock_sink_groups { sinks } {
  set limit [ord::microns_to_dbu 24.0]
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  set width [expr { [tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] }]
  set height [expr { [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] }]
  if { max($width, $height) <= $limit } {
    return [list $sinks]
  }
  set axis [expr { $width >= $height ? 0 : 1 }]
  set sorted [lsort -integer -index $axis $sinks]
  set cut 1
  set widest -1
  for {set i 1} {$i < [llength $sorted]} {incr i} {
    set gap [expr { [lindex $sorted $i $axis] - [lindex $sorted [expr { $i - 1 }] $axis] }]
    if { $gap > $widest } {
      set widest $gap
      set cut $i
    }
  }
  return [concat [clock_sink_groups [lrange $sorted 0 [expr { $cut - 1 }]]] \
    [clock_sink_groups [lrange $sorted $cut end]]]
}

proc clock_middle { sinks } {
  set xs [lmap sink $sinks { lindex $sink 0 }]
  set ys [lmap sink $sinks { lindex $sink 1 }]
  return [list [expr { ([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2 }] \
    [expr { ([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2 }]]
}

# A group far from its leaf would hang on the leaf's parent net by a long wire
# of its own: the first routed partition had copies 80 um out on the east
# side, each wired separately from its branch point. A copy of a leaf whose name
# matches one of the families takes the input net of the nearest leaf of the
# same family, whose arrival is the same, so its wire is a short stub; other
# copies stay on their leaf's input net.
proc clock_nearest_input { block driver x y families } {
  set input_net [[$driver findITerm A] getNet]
  set family ""
  foreach {pattern template} $families {
    set captures [regexp -inline $pattern [$driver getName]]
    if { [llength $captures] } {
      set family [format $template {*}[lrange $captures 1 end]]
      break
    }
  }
  if { $family == "" } {
    return $input_net
  }
  set best -1
  foreach inst [$block getInsts] {
    if { ![string match $family [$inst getName]] } {
      continue
    }
    lassign [$inst getLocation] leaf_x leaf_y
    set distance [expr { abs($leaf_x - $x) + abs($leaf_y - $y) }]
    if { $best < 0 || $distance < $best } {
      set best $distance
      set input_net [[$inst findITerm A] getNet]
    }
  }
  return $input_net
}

proc split_clock_leaves { block families tag } {
  foreach net [$block getNets] {
    if { [$net getSigType] != "CLOCK" } {
      continue
    }
    set driver ""
    set dummies {}
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if { [$iterm isOutputSignal] } {
        set driver $inst
      } elseif { [string match clkload* [$inst getName]] } {
        lappend dummies $inst
      } elseif { [[$iterm getMTerm] getName] == "CLK" } {
        lassign [$iterm getAvgXY] found x y
        lappend sinks [list $x $y $iterm]
      } else {
        set leaf 0
      }
    }
    if { !$leaf || $driver == "" || [llength $sinks] == 0 || ![string match clkbuf* [$driver getName]] } {
      continue
    }
    set groups [clock_sink_groups $sinks]
    lassign [$driver getLocation] driver_x driver_y
    lassign [clock_middle [lindex $groups 0]] x y
    if { [llength $groups] == 1 && abs($x - $driver_x) + abs($y - $driver_y) < [ord::microns_to_dbu 10.0] } {
      continue
    }
    foreach inst [concat [list $driver] $dummies] {
      $inst setLocation $x $y
    }
    set copy 0
    foreach group [lrange $groups 1 end] {
      incr copy
      lassign [clock_middle $group] x y
      set buffer [odb::dbInst_create $block [$driver getMaster] [$driver getName]_split_$copy]
      set group_net [odb::dbNet_create $block [$net getName]_split_$copy]
      $group_net setSigType CLOCK
      [$buffer findITerm A] connect [clock_nearest_input $block $driver $x $y $families]
      [$buffer findITerm Y] connect $group_net
      foreach sink $group {
        [lindex $sink 2] disconnect
        [lindex $sink 2] connect $group_net
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    puts [format "%s leaf buffer %s: %d registers in %d groups" $tag [$driver getName] \
      [llength $sinks] [llength $groups]]
  }
}
