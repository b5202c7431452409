# The top's clock tree as lines and points, for clock_picture.py: the die,
# the partitions' outlines, every clock net as straight lines from its
# driver to each load (branch: a net of the port registers' branches,
# port_branch_*; tree: any other), the tree's buffers (repeater: a branch
# repeater; leaf: a buffer that drives registers; buffer: any other) and
# the port registers (flow/ogm/port_arrival.tcl).
#
#   CLOCK_DUMP_DB   the database     CLOCK_DUMP_OUT  the table written

foreach variable {CLOCK_DUMP_DB CLOCK_DUMP_OUT} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "clock dump: $variable is not set"
  }
}
read_db $::env(CLOCK_DUMP_DB)
source [file join [file dirname [file normalize [info script]]] .. .. flow ogm port_arrival.tcl]
set block [ord::get_db_block]
set out [open $::env(CLOCK_DUMP_OUT) w]
proc um { value } { return [format %.2f [ord::dbu_to_microns $value]] }
set die [$block getDieArea]
puts $out [join [list die [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] \t]
foreach inst [$block getInsts] {
  if { [[$inst getMaster] isBlock] } {
    set box [$inst getBBox]
    puts $out [join [list block [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]] \t]
  }
}
set counts {}
foreach net [$block getNets] {
  if { [$net getSigType] != "CLOCK" } {
    continue
  }
  set driver [$net getFirstOutput]
  if { $driver == "NULL" } {
    continue
  }
  set kind [expr { [string match port_branch_* [[$driver getInst] getName]] ? "branch" : "tree" }]
  lassign [$driver getAvgXY] found x0 y0
  set registers 0
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      continue
    }
    lassign [$iterm getAvgXY] found x1 y1
    puts $out [join [list $kind [um $x0] [um $y0] [um $x1] [um $y1]] \t]
    dict incr counts $kind
    if { [[$iterm getMTerm] getName] eq "CLK" && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]] } {
      incr registers
    }
  }
  set inst [$driver getInst]
  if { [regexp {^BUF} [[$inst getMaster] getName]] } {
    if { [string match port_branch_* [$inst getName]] } {
      set cell repeater
    } elseif { $registers > 0 } {
      set cell leaf
    } else {
      set cell buffer
    }
    puts $out [join [list $cell [um $x0] [um $y0]] \t]
    dict incr counts $cell
  }
}
foreach name [port_arrival_registers] {
  lassign [[$block findInst $name] getLocation] x y
  puts $out [join [list port [um $x] [um $y]] \t]
  dict incr counts port
}
close $out
if { ![dict exists $counts repeater] || ![dict exists $counts port] } {
  error "clock dump: no branch repeaters or no port registers in $::env(CLOCK_DUMP_DB)"
}
puts "clock dump: $counts"
