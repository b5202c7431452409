set odb $env(TOP_ODB)
set power_file $env(TOP_POWER)
set sources_file $env(SOURCES_FILE)
set out $env(IR_OUT)
set logic_mw $env(TOP_LOGIC_MW)
set limit_pct $env(IR_LIMIT_PCT)
set scale 1.25
set slice_count 8

proc fail { message } {
  puts "ir-map: FAIL ogm, $message"
  exit 1
}

source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/png.tcl
foreach file [list $odb $sources_file $out/ogm_slice.summary $out/ogm_slice.cells.csv {*}$env(IR_LIBRARIES)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
# "measured" takes the power file's own total, the workload's warp pass
set measured [expr { $logic_mw eq "measured" }]
foreach {name value} [list TOP_LOGIC_MW [expr { $measured ? 1.0 : $logic_mw }] IR_LIMIT_PCT $limit_pct] {
  if { ![string is double -strict $value] || $value <= 0 } {
    fail "$name is not a positive number: $value"
  }
}
set powers [read_powers $power_file]

# partition figures
set channel [open $out/ogm_slice.summary]
set slice [dict create]
while { [gets $channel line] >= 0 } {
  dict set slice {*}$line
}
close $channel
foreach key {supply_v power_w VDD_drop_v VSS_drop_v} {
  if { ![dict exists $slice $key] } {
    fail "no $key in $out/ogm_slice.summary"
  }
}

# bump feed points
# The points are those that scripts/bumps.tcl gives signoff, read from its
# TOML output. Each becomes a 0.1 um source on the M9 strap under it.
set points [dict create VDD {} VSS {}]
set channel [open $sources_file]
set net ""
while { [gets $channel line] >= 0 } {
  if { [regexp {^(VDD|VSS) = \[$} $line -> net] } {
    continue
  }
  if { [regexp {^\s*\["M9", ([0-9.]+), ([0-9.]+)\],$} $line -> x y] && $net ne "" } {
    dict lappend points $net [list $x $y]
  } elseif { $line eq "\]" } {
    set net ""
  } elseif { ![regexp {^(#.*|\[power\.sources\]|)$} $line] } {
    close $channel
    fail "unparsed line in $sources_file: $line"
  }
}
close $channel

foreach library $env(IR_LIBRARIES) {
  read_liberty $library
}
read_db $odb
if { ![info exists ::env(PLATFORM_DIR)] } {
  set ::env(PLATFORM_DIR) $env(FLOW_HOME)/platforms/asap7
}
source [file dirname [info script]]/../../flow/ogm/layer_rc.tcl
set block [ord::get_db_block]
set supply [dict get $slice supply_v]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
zero_activity

foreach net {VDD VSS} {
  if { [llength [dict get $points $net]] == 0 } {
    fail "no $net feed points in $sources_file"
  }
  set channel [open $out/$net.vsrc w]
  foreach point [dict get $points $net] {
    puts $channel [format "%s, %s, 0.1, %s" {*}$point [expr { $net eq "VDD" ? $supply : 0 }]]
  }
  close $channel
}

# power at 1.25 times the warp pass
# Each partition counts its own figure from the partition's run, and the
# top's cells are scaled to TOP_LOGIC_MW.
set slices {}
set cells {}
set static_w 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] eq "ogm_slice" } {
    lappend slices $inst
  } else {
    set watts [expr { [dict exists $powers $name] ? [dict get $powers $name] : 0.0 }]
    lappend cells [list $name $watts]
    set static_w [expr { $static_w + $watts }]
  }
}
if { [llength $slices] != $slice_count || $static_w <= 0 } {
  fail "[llength $slices] partitions and [format %.3g $static_w] W of logic power in $power_file"
}
if { $measured } {
  set logic_mw [expr { $static_w * 1e3 }]
}
set factor [expr { $logic_mw * 1e-3 / $static_w * $scale }]
foreach entry $cells {
  lassign $entry name watts
  set_instance_power $name [expr { $watts * $factor }]
}
foreach inst $slices {
  set_instance_power [$inst getName] [dict get $slice power_w]
}
puts [format "ir-map ogm logic %.2f mW in %s, %.2f mW at the warp pass; each partition %.2f mW; all at %.2f times" \
  [expr { $static_w * 1e3 }] $power_file $logic_mw [expr { [dict get $slice power_w] * 1e3 }] $scale]

# top grid from the bumps
# PSM joins a partition's supply terminal to its M6 pins where they cross the
# instance's vertical centre line, so its current enters there and the drop
# is read at that terminal.
foreach net {VDD VSS} {
  set top($net) [solve $net $supply $out/ogm.$net.csv -vsrc $out/$net.vsrc]
}

# each instance, its top-level drop and the partition's own
set failures {}
foreach inst [lsort -command {apply {{a b} { string compare [$a getName] [$b getName] }}} $slices] {
  set name [$inst getName]
  foreach net {VDD VSS} {
    if { ![dict exists $top($net) $name] } {
      fail "no $net voltage for $name"
    }
    set top_v [lindex [dict get $top($net) $name] 0]
    set own_v [dict get $slice ${net}_drop_v]
    set total_pct [expr { 100 * ($top_v + $own_v) / $supply }]
    set line [format "%s %s top %.3f%% + own %.3f%% = %.3f%%, limit %.2f%%" $name $net \
      [expr { 100 * $top_v / $supply }] [expr { 100 * $own_v / $supply }] $total_pct $limit_pct]
    puts "ir-map $line"
    dict set instance_drop $name $net [expr { $top_v + $own_v }]
    if { $total_pct > $limit_pct } {
      lappend failures $line
    }
  }
}
foreach net {VDD VSS} {
  set own_cells [dict filter $top($net) script {name entry} { expr { ![string match u_slice* $name] } }]
  lassign [worst_of $own_cells] name drop x y
  puts [format "ir-map ogm %s worst of the top's own cells %.3f%% at %s (%s, %s um)" \
    $net [expr { 100 * $drop / $supply }] $name $x $y]
}

# map at 1 pixel a micron, yellow at the limit
set die [$block getDieArea]
set die_width [ord::dbu_to_microns [$die dx]]
set die_height [ord::dbu_to_microns [$die dy]]
set limit_v [expr { $limit_pct / 100.0 * $supply }]
set slice_cells {}
set channel [open $out/ogm_slice.cells.csv]
while { [gets $channel line] >= 0 } {
  lappend slice_cells [split $line ,]
}
close $channel

set image [new_image [expr { int(ceil($die_width)) }] [expr { int(ceil($die_height)) }]]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { [[$inst getMaster] getName] eq "ogm_slice" || ![dict exists $top(VDD) $name] } {
    continue
  }
  set box [$inst getBBox]
  set drop [expr { max([lindex [dict get $top(VDD) $name] 0], [lindex [dict get $top(VSS) $name] 0]) }]
  fill_box image [ord::dbu_to_microns [expr { [$box xMin] - [$die xMin] }]] \
    [ord::dbu_to_microns [expr { [$box yMin] - [$die yMin] }]] \
    [ord::dbu_to_microns [expr { [$box xMax] - [$die xMin] }]] \
    [ord::dbu_to_microns [expr { [$box yMax] - [$die yMin] }]] [drop_colour [expr { $drop / $limit_v }]]
}
foreach inst $slices {
  set name [$inst getName]
  set box [$inst getBBox]
  set left [ord::dbu_to_microns [expr { [$box xMin] - [$die xMin] }]]
  set bottom [ord::dbu_to_microns [expr { [$box yMin] - [$die yMin] }]]
  set top_edge [ord::dbu_to_microns [expr { [$box yMax] - [$die yMin] }]]
  set mirrored [expr { [$inst getOrient] eq "MX" }]
  if { [$inst getOrient] ni {R0 MX} } {
    fail "$name is placed [$inst getOrient], which the map does not draw"
  }
  set top_vdd [lindex [dict get $top(VDD) $name] 0]
  set top_vss [lindex [dict get $top(VSS) $name] 0]
  foreach cell $slice_cells {
    lassign $cell cell_name x0 y0 x1 y1 vdd vss
    set drop [expr { max($top_vdd + $vdd, $top_vss + $vss) }]
    if { $mirrored } {
      lassign [list [expr { $top_edge - $y1 }] [expr { $top_edge - $y0 }]] y0 y1
    } else {
      lassign [list [expr { $bottom + $y0 }] [expr { $bottom + $y1 }]] y0 y1
    }
    fill_box image [expr { $left + $x0 }] $y0 [expr { $left + $x1 }] $y1 [drop_colour [expr { $drop / $limit_v }]]
  }
}
write_png $image $out/ogm.png
puts "ir-map ogm map of every instance, partitions with their own drop added, in $out/ogm.png"

if { [llength $failures] } {
  fail "[llength $failures] instance rails above the limit, first [lindex $failures 0]"
}
puts "ir-map ogm every instance within [format %.2f $limit_pct]% on both rails"
