# port register branches
# The port registers sit at the die's east, west and south edges, at the ends
# of the tree's longest branches. There the tree builder leaves their leaf
# buffers on wires of up to 140 um, whose delay is nearly the same at every
# corner while the rest of the tree, mostly cells, is about 1.7 times slower
# at SS than at FF. Balanced at SS, such a leaf comes late at FF, and the
# port registers' inputs, whose minimum budget is 0, then miss hold there
# (release 1.0 moved these leaves in two ECO passes after routing and widened
# the east wire in a fifth).
#
# Each port register's leaf is therefore fed by a branch of its own:
#   - from a tap on its own path up the tree, along the spine and channels
#     (channels.tcl) or straight where that crosses no partition, a repeater
#     at the tap and then every 60 um at most, so that the tree sees one
#     input pin at the tap, each wire is short and the branch, like the rest
#     of the tree, is mostly cells; the leaf stays at its registers
#     (split_clock_leaves in post_cts.tcl put it there);
#   - the tap is the leaf's own net or the input net of one of up to seven
#     buffers above it, stopping at any cell that is not a buffer (a clock
#     gate or mux): the trials climb while the leaf's port registers come
#     after the mean of their clock's registers at either corner, and where
#     they then come early, up to three more repeaters on the branch delay
#     them; the trial whose registers come nearest the mean at SS and FF
#     together (the larger offset of the two corners, timed on placement
#     estimates with the tree's wire RC) is built;
#   - a buffer of the tree left without loads goes.
# This takes the place of release 1.0's lift of every port leaf by one
# buffer. The figures of each trial and each leaf's result are in the log,
# and the step's table (port_arrival_report) has every port register's
# offset.

source $::env(OGM_FLOW_DIR)/channels.tcl
source $::env(OGM_FLOW_DIR)/port_arrival.tcl

set block [ord::get_db_block]
set branch_master [[ord::get_db] findMaster BUFx12_ASAP7_75t_L]
set branch_pitch [ord::microns_to_dbu 90.0]
set branch_levels 8
set branch_most_extra 3

# the partitions' outlines, which a straight branch must not cross
proc branch_blocks { block } {
  set boxes {}
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] isBlock] } {
      set box [$inst getBBox]
      lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  return $boxes
}

proc branch_crosses { points boxes } {
  foreach a [lrange $points 0 end-1] b [lrange $points 1 end] {
    lassign $a ax ay
    lassign $b bx by
    set x0 [expr { min($ax, $bx) }]
    set x1 [expr { max($ax, $bx) }]
    set y0 [expr { min($ay, $by) }]
    set y1 [expr { max($ay, $by) }]
    foreach box $boxes {
      lassign $box xmin ymin xmax ymax
      if { $x0 < $xmax && $x1 > $xmin && $y0 < $ymax && $y1 > $ymin } {
        return 1
      }
    }
  }
  return 0
}

# the shortest of the two straight routes that cross no partition, or else
# the route along the spine and channels
proc branch_route { lines boxes from to } {
  lassign $from px py
  lassign $to qx qy
  foreach route [list [list $from [list $qx $py] $to] [list $from [list $px $qy] $to]] {
    if { ![branch_crosses $route $boxes] } {
      return $route
    }
  }
  return [channel_route $lines $from $to]
}

# the pin of a net nearest a point
proc branch_nearest_pin { net x y } {
  set best {}
  set distance -1
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found px py
    set d [expr { abs($px - $x) + abs($py - $y) }]
    if { $distance < 0 || $d < $distance } {
      set distance $d
      set best [list $px $py]
    }
  }
  return $best
}

# the nets a leaf may hang on: its own input net and the input nets of the
# buffers above it, up to the first cell that is not a buffer
proc branch_taps { leaf levels } {
  set taps {}
  set net [[$leaf findITerm A] getNet]
  while { $net != "NULL" && [llength $taps] < $levels } {
    lappend taps $net
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^BUF} [[[$driver getInst] getMaster] getName]] } {
      break
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return $taps
}

# Hangs a leaf on a tap by a chain of repeaters; returns the repeaters and
# the branch's length. The first branch from a tap is that tap's trunk
# (trunks: {tap_net {repeater ...}}): a later leaf on the same tap hangs on
# the trunk repeater nearest to it and runs its own repeaters from there, so
# the leaves at one edge share one buffered branch and the tree sees one
# input pin at the tap.
proc branch_build { leaf index tap extra lines boxes master pitch trunks } {
  set block [ord::get_db_block]
  set input [$leaf findITerm A]
  lassign [$input getAvgXY] found x y
  $input disconnect
  set start $tap
  set from [branch_nearest_pin $tap $x $y]
  set on_trunk 0
  if { [dict exists $trunks [$tap getName]] } {
    set best -1
    foreach name [dict get $trunks [$tap getName]] {
      set trunk_repeater [$block findInst $name]
      lassign [[$trunk_repeater findITerm Y] getAvgXY] found px py
      set d [expr { abs($px - $x) + abs($py - $y) }]
      if { $best < 0 || $d < $best } {
        set best $d
        set start [[$trunk_repeater findITerm Y] getNet]
        set from [list $px $py]
        set on_trunk 1
      }
    }
  }
  set route [branch_route $lines $boxes $from [list $x $y]]
  set length [channel_length $route]
  # Off a trunk, the first repeater stands at the tap, so that the tree sees
  # one input pin there and not the branch's wire; a branch shorter than a
  # fifth of the pitch needs none. On a trunk, repeaters split the rest.
  if { $on_trunk } {
    set count [expr { max(0, int(ceil(double($length) / $pitch)) - 1) + $extra }]
    set first 1
  } else {
    set count [expr { ($length > $pitch / 5 ? int(ceil(double($length) / $pitch)) : 0) + $extra }]
    set first 0
  }
  set previous $start
  set repeaters {}
  for { set k 1 } { $k <= $count } { incr k } {
    set name port_branch_${index}_$k
    set repeater [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block ${name}_net]
    if { $repeater == "NULL" || $net == "NULL" } {
      utl::error FLW 974 "cannot create $name, whose name is taken"
    }
    $net setSigType CLOCK
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $net
    lassign [channel_along $route [expr { ($k - 1 + $first) * $length / ($count + $first) }]] px py
    $repeater setLocation [expr { $px - [$master getWidth] / 2 }] [expr { $py - [$master getHeight] / 2 }]
    $repeater setPlacementStatus PLACED
    lappend repeaters $repeater
    set previous $net
  }
  $input connect $previous
  return [list $repeaters [expr { $length / 1000.0 }] $on_trunk]
}

proc branch_undo { leaf home repeaters } {
  set input [$leaf findITerm A]
  $input disconnect
  foreach repeater $repeaters {
    set net [[$repeater findITerm Y] getNet]
    odb::dbInst_destroy $repeater
    odb::dbNet_destroy $net
  }
  $input connect $home
}

# The leaf's port registers' offsets against means measured before its
# change: {cost {corner {low high}}}, cost the largest offset at any corner.
# Only these registers' arrivals are read for each trial; one leaf moves
# the mean of some 2,300 registers by a fraction of a picosecond, and each
# leaf's final figures are measured in full.
proc branch_cost { registers pins clocks means } {
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set cost 0.0
  set range {}
  foreach corner $::env(CORNERS) {
    set values {}
    foreach register $registers {
      set clock [dict get $clocks $register]
      set vertex [lindex [[dict get $pins $register] vertices] 0]
      set times [::clock_arrival::at_vertex $vertex [::clock_arrival::active_edge $vertex]]
      lappend values [expr { ([dict get $times $clock $corner] - [dict get $means $clock $corner]) * 1e12 }]
    }
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set range $corner [list $low $high]
    set cost [expr { max($cost, abs($low), abs($high)) }]
  }
  return [list $cost $range]
}

# the full measure: {cost {corner {low high}}} and the means, and the clock
# pins of the registers by name
proc branch_measure { registers } {
  estimate_parasitics -placement
  lassign [port_arrival_offsets $registers] offsets clocks means pins
  set cost 0.0
  set range {}
  foreach corner $::env(CORNERS) {
    set values [lmap register $registers { dict get $offsets $register $corner }]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    dict set range $corner [list $low $high]
    set cost [expr { max($cost, abs($low), abs($high)) }]
  }
  return [list $cost $range $clocks $means $pins]
}

proc branch_format { range } {
  set words {}
  dict for {corner span} $range {
    lappend words [format "%s %+.1f to %+.1f" $corner {*}$span]
  }
  return [join $words ", "]
}

# port leaves by name, each with its port registers
set registers [port_arrival_registers]
set leaf_registers {}
foreach register $registers {
  set net [[[$block findInst $register] findITerm CLK] getNet]
  if { $net == "NULL" || [$net getFirstOutput] == "NULL" } {
    utl::error FLW 975 "port register $register has no clock driver"
  }
  set leaf [[$net getFirstOutput] getInst]
  if { ![regexp {^BUF} [[$leaf getMaster] getName]] } {
    continue
  }
  dict lappend leaf_registers [$leaf getName] $register
}

set lines [channel_lines $block]
set boxes [branch_blocks $block]
set index 0
set moved {}
set branch_repeaters 0
set trunks {}
# Each trial is {cost level extra range}; the first within half a
# picosecond of the best is kept, so a lower tap and fewer repeaters win.
proc branch_late { range } {
  dict for {corner span} $range {
    if { [lindex $span 1] > 0 } {
      return 1
    }
  }
  return 0
}
foreach name [lsort [dict keys $leaf_registers]] {
  set leaf [$block findInst $name]
  set leaf_regs [dict get $leaf_registers $name]
  set home [[$leaf findITerm A] getNet]
  lassign [branch_measure $leaf_regs] before_cost before_range clocks means pins
  incr index
  set taps [branch_taps $leaf $branch_levels]
  set trials {}
  # up the tree while the registers come late
  set level 0
  foreach tap $taps {
    lassign [branch_build $leaf $index $tap 0 $lines $boxes $branch_master $branch_pitch $trunks] repeaters length
    lassign [branch_cost $leaf_regs $pins $clocks $means] cost range
    branch_undo $leaf $home $repeaters
    puts [format "ogm port branch: %s tap %d (%s), %.0f um, %d repeaters: %s" \
      $name $level [$tap getName] $length [llength $repeaters] [branch_format $range]]
    lappend trials [list $cost $level 0 $range]
    if { ![branch_late $range] } {
      break
    }
    incr level
  }
  # then, where they come early, more repeaters on that tap's branch
  set last [lindex $trials end]
  set tap [lindex $taps [lindex $last 1]]
  set previous [lindex $last 0]
  for { set extra 1 } { $extra <= $branch_most_extra && ![branch_late [lindex $last 3]] } { incr extra } {
    lassign [branch_build $leaf $index $tap $extra $lines $boxes $branch_master $branch_pitch $trunks] repeaters length
    lassign [branch_cost $leaf_regs $pins $clocks $means] cost range
    branch_undo $leaf $home $repeaters
    puts [format "ogm port branch: %s tap %d (%s) and %d more repeaters, %.0f um, %d repeaters: %s" \
      $name [lindex $last 1] [$tap getName] $extra $length [llength $repeaters] [branch_format $range]]
    lappend trials [list $cost [lindex $last 1] $extra $range]
    if { $cost >= $previous } {
      break
    }
    set previous $cost
  }
  set best [lindex $trials 0]
  foreach trial $trials {
    if { [lindex $trial 0] < [lindex $best 0] - 0.5 } {
      set best $trial
    }
  }
  lassign $best cost level extra
  set tap [lindex $taps $level]
  lassign [branch_build $leaf $index $tap $extra $lines $boxes $branch_master $branch_pitch $trunks] \
    repeaters length on_trunk
  if { !$on_trunk && [llength $repeaters] >= 2 } {
    dict set trunks [$tap getName] [lmap repeater $repeaters { $repeater getName }]
  }
  lassign [branch_measure $leaf_regs] cost range
  incr branch_repeaters [llength $repeaters]
  if { $level > 0 } {
    lappend moved $name
  }
  puts [format "ogm port branch: %s, %d port registers, before %s; tap %d%s, %d repeaters over %.0f um, after %s" \
    $name [llength $leaf_regs] [branch_format $before_range] $level [expr { $on_trunk ? " on its trunk" : "" }] \
    [llength $repeaters] $length [branch_format $range]]
}

# buffers of the tree left without loads go, by name, as often as that
# leaves more
set removed 0
while { 1 } {
  set idle {}
  foreach inst [$block getInsts] {
    set output [$inst findITerm Y]
    if { ![regexp {^BUF} [[$inst getMaster] getName]] || $output == "NULL" || [$output getNet] == "NULL"
         || [[$output getNet] getSigType] != "CLOCK" } {
      continue
    }
    if { [llength [[$output getNet] getITerms]] == 1 && [llength [[$output getNet] getBTerms]] == 0 } {
      lappend idle [$inst getName]
    }
  }
  if { [llength $idle] == 0 } {
    break
  }
  foreach name [lsort $idle] {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output
    incr removed
  }
}
estimate_parasitics -placement
puts "ogm port branches: [llength $registers] port registers on [dict size $leaf_registers] leaves, $branch_repeaters repeaters, [dict size $trunks] trunks, [llength $moved] leaves on a higher tap, $removed idle buffers removed"
