# M6 bands of the partition abstract
# generate_abstract covers every layer that the partition uses with one
# obstruction, and so also closes the three M6 bands that the partition keeps
# free for the top's buses. The bands are read from the partition's own M6
# obstructions and cut out of the abstract's M6 obstruction again.
read_db $::env(SLICE_VIEWS)/$::env(ABSTRACT_SOURCE).odb
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [[ord::get_db_block] getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m6 } {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
if { [llength $bands] == 0 } {
  utl::error FLW 930 "the partition has no M6 obstruction to read its bands from"
}
set bands [lsort -real -index 0 $bands]

set lef_file $::env(SLICE_VIEWS)/ogm_slice.lef
set channel [open $lef_file r]
set lef [read $channel]
close $channel

# The abstract's only M6 obstruction is one rectangle in its OBS section.
set obs_start [string first "\n  OBS\n" $lef]
set pattern {\n    LAYER M6 ;\n     RECT +(\S+) (\S+) (\S+) (\S+) ;\n(?=    LAYER|  END)}
if { $obs_start < 0 || [regexp -all -start $obs_start $pattern $lef] != 1 } {
  utl::error FLW 931 "$lef_file does not hold exactly one M6 obstruction rectangle"
}
regexp -start $obs_start -indices $pattern $lef whole
regexp -start $obs_start $pattern $lef -> x0 y0 x1 y1

set rects {}
set bottom $y0
foreach band $bands {
  lassign $band band_low band_high
  if { $band_low > $bottom } {
    lappend rects "     RECT  $x0 $bottom $x1 [expr { min($band_low, $y1) }] ;"
  }
  set bottom [expr { max($bottom, $band_high) }]
}
if { $bottom < $y1 } {
  lappend rects "     RECT  $x0 $bottom $x1 $y1 ;"
}
set replacement "\n    LAYER M6 ;\n[join $rects \n]\n"
set lef [string replace $lef {*}$whole $replacement]

set channel [open $lef_file w]
puts -nonewline $channel $lef
close $channel
foreach band $bands {
  puts [format "ogm_slice abstract: M6 open from y %.3f to %.3f um" {*}$band]
}
