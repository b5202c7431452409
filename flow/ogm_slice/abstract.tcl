read_db $::env(RESULTS_DIR)/6_final.odb
set block [ord::get_db_block]

# reserved M6 bands
set m6 [[ord::get_db_tech] findLayer M6]
set bands {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if { [$box getTechLayer] == $m6 } {
    lappend bands [list [ord::dbu_to_microns [$box yMin]] [ord::dbu_to_microns [$box yMax]]]
  }
}
if { [llength $bands] != 3 } {
  utl::error FLW 950 "expected three M6 band obstructions, found [llength $bands]"
}
set bands [lsort -real -index 0 $bands]

# abstract
# Every used layer is closed by one obstruction over the whole partition,
# which would close the bands as well. The bands are cut out of the M6
# obstruction again, so the top can route its buses there.
file mkdir $::env(SLICE_VIEWS_DIR)
set lef_file $::env(SLICE_VIEWS_DIR)/ogm_slice.lef
write_abstract_lef -bloat_occupied_layers $lef_file

set channel [open $lef_file r]
set lines [split [read $channel] "\n"]
close $channel
set section ""
set layer ""
set result {}
set cut 0
foreach line $lines {
  if { [regexp {^\s*(OBS|PIN \S+)\s*$} $line -> section] } {
    set layer ""
  } elseif { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
  } elseif { $section == "OBS" && $layer == "M6" \
      && [regexp {^(\s*)RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $line -> indent x0 y0 x1 y1] } {
    set bottom $y0
    foreach band $bands {
      lassign $band low high
      if { $low > $bottom && $bottom < $y1 } {
        lappend result "${indent}RECT $x0 $bottom $x1 [expr { min($low, $y1) }] ;"
      }
      set bottom [expr { max($bottom, $high) }]
    }
    if { $bottom < $y1 } {
      lappend result "${indent}RECT $x0 $bottom $x1 $y1 ;"
    }
    incr cut
    continue
  }
  lappend result $line
}
if { $cut == 0 } {
  utl::error FLW 951 "$lef_file has no M6 obstruction to open the bands in"
}
set channel [open $lef_file w]
puts -nonewline $channel [join $result "\n"]
close $channel

# check
# No M6 rectangle of the abstract, obstruction or pin, may reach into a band.
set layer ""
foreach line $result {
  if { [regexp {^\s*LAYER (\S+) ;} $line -> layer] } {
    continue
  }
  if { $layer == "M6" && [regexp {RECT\s+\S+ (\S+) \S+ (\S+) ;} $line -> y0 y1] } {
    foreach band $bands {
      lassign $band low high
      if { $y0 < $high && $y1 > $low } {
        utl::error FLW 952 "M6 rectangle reaches into the band $low to $high: $line"
      }
    }
  }
}
foreach band $bands {
  puts [format "ogm_slice abstract: M6 open from y %.3f to %.3f um" {*}$band]
}
puts "ogm_slice abstract: $lef_file"
