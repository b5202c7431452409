# routes along the spine and the channels between the partitions, in dbu

# centres of the free spans between the partitions' outlines
proc channel_gaps { spans low high } {
  set gaps {}
  set cursor $low
  foreach span [lsort -integer -index 0 [lsort -unique $spans]] {
    lassign $span start end
    if { $start > $cursor } {
      lappend gaps [expr { ($cursor + $start) / 2 }]
    }
    set cursor [expr { max($cursor, $end) }]
  }
  if { $high > $cursor } {
    lappend gaps [expr { ($cursor + $high) / 2 }]
  }
  return $gaps
}

proc channel_nearest { values target } {
  set best [lindex $values 0]
  foreach value $values {
    if { abs($value - $target) < abs($best - $target) } {
      set best $value
    }
  }
  return $best
}

proc channel_centre { box } {
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

proc channel_length { points } {
  set length 0
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    set length [expr { $length + abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1]) }]
  }
  return $length
}

# the point at a distance along a path of horizontal and vertical segments
proc channel_along { points distance } {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set step [expr { abs($bx - $ax) + abs($by - $ay) }]
    if { $distance <= $step && $step > 0 } {
      set f [expr { double($distance) / $step }]
      return [list [expr { round($ax + $f * ($bx - $ax)) }] [expr { round($ay + $f * ($by - $ay)) }]]
    }
    set distance [expr { $distance - $step }]
  }
  return [lindex $points end]
}

# {channels spines}: the x of each gap between partition columns and the y
# of each gap between partition rows, die edges included
proc channel_lines { block } {
  set columns {}
  set rows {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] eq "ogm_slice" } {
      set box [$inst getBBox]
      lappend columns [list [$box xMin] [$box xMax]]
      lappend rows [list [$box yMin] [$box yMax]]
    }
  }
  set die [$block getDieArea]
  return [list [channel_gaps $columns [$die xMin] [$die xMax]] [channel_gaps $rows [$die yMin] [$die yMax]]]
}

# the shortest route from a partition pin to a point near the die's edge:
# out to the nearest spine, along it to a channel, down the channel to the
# gap nearest the point, and along that gap
proc channel_route { lines from to } {
  lassign $lines channels spines
  lassign $from px py
  lassign $to qx qy
  set spine [channel_nearest $spines $py]
  set edge [channel_nearest $spines $qy]
  set best {}
  foreach channel $channels {
    set route [list [list $px $py] [list $px $spine] [list $channel $spine] [list $channel $edge] [list $qx $edge] [list $qx $qy]]
    if { $best == {} || [channel_length $route] < [channel_length $best] } {
      set best $route
    }
  }
  return $best
}

# {driver buffers}: the repeater chain from a partition output to an output
# port, the port's own buffer last, or {} where the port is driven otherwise
proc channel_output_chain { bterm } {
  set chain {}
  if { [$bterm getNet] == "NULL" } {
    return {}
  }
  set driver [[$bterm getNet] getFirstOutput]
  while { $driver != "NULL" && [regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
    set chain [linsert $chain 0 [$driver getInst]]
    set net [[[$driver getInst] findITerm A] getNet]
    if { $net == "NULL" || [llength [$net getITerms]] != 2 || [llength [$net getBTerms]] != 0 } {
      return {}
    }
    set driver [$net getFirstOutput]
  }
  if { $driver == "NULL" || [[[$driver getInst] getMaster] getName] ne "ogm_slice" || [llength $chain] < 1 } {
    return {}
  }
  return [list $driver $chain]
}

# {buffers load}: the repeater chain from an input port to its one load, the
# buffer at the port first, or {} where the port fans out
proc channel_input_chain { bterm } {
  set chain {}
  set net [$bterm getNet]
  while { 1 } {
    if { $net == "NULL" } {
      return {}
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if { [$iterm isInputSignal] } {
        lappend loads $iterm
      }
    }
    if { [llength $loads] != 1 } {
      return {}
    }
    set load [lindex $loads 0]
    set inst [$load getInst]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] } {
      break
    }
    lappend chain $inst
    set net [[$inst findITerm Y] getNet]
  }
  if { [llength $chain] < 1 } {
    return {}
  }
  return [list $chain $load]
}
