set block [ord::get_db_block]

# reserved M6 bands
# The bands are routing obstructions, which the final report deletes before
# it writes the DEF, so they are read here. No signal wire or via may reach
# into them on M6.
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m6 } {
    lappend bands [list [$box yMin] [$box yMax]]
  }
}
if { [llength $bands] != 3 } {
  utl::error FLW 961 "expected three M6 band obstructions, found [llength $bands]"
}
set intruders {}
set m6_shapes 0
set paths [odb::dbWirePathItr]
set path [odb::dbWirePath]
set piece [odb::dbWirePathShape]
foreach net [$block getNets] {
  set wire [$net getWire]
  if { [$net isSpecial] || $wire == "NULL" } {
    continue
  }
  $paths begin $wire
  while { [$paths getNextPath $path] } {
    while { [$paths getNextShape $piece] } {
      set shape [$piece cget -shape]
      if { [$shape isVia] } {
        set via [expr { [$shape getTechVia] != "NULL" ? [$shape getTechVia] : [$shape getVia] }]
        set layers [list [$via getBottomLayer] [$via getTopLayer]]
      } else {
        set layers [list [$shape getTechLayer]]
      }
      if { $m6 ni $layers } {
        continue
      }
      incr m6_shapes
      foreach band $bands {
        if { [$shape yMin] < [lindex $band 1] && [$shape yMax] > [lindex $band 0] } {
          lappend intruders [$net getName]
        }
      }
    }
  }
}
if { [llength $intruders] != 0 } {
  utl::error FLW 960 "signal wires on M6 in a reserved band: [lrange [lsort -unique $intruders] 0 9]"
}
puts "ogm_slice final: $m6_shapes signal shapes on M6, none in the [llength $bands] reserved bands"
