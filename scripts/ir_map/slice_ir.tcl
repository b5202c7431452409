set odb $env(SLICE_ODB)
set power_file $env(SLICE_POWER)
set out $env(IR_OUT)
set logic_mw $env(SLICE_LOGIC_MW)
set limit_pct $env(IR_LIMIT_PCT)
set scale 1.25
set accessed_mw 3.5
set idle_mw 0.1

proc fail { message } {
  puts "ir-map: FAIL ogm_slice, $message"
  exit 1
}

source [file dirname [info script]]/grid.tcl
source [file dirname [info script]]/png.tcl
foreach file [list $odb {*}$env(IR_LIBRARIES)] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
# "measured" takes the power file's own total, the workload's warp pass
set measured [expr { $logic_mw eq "measured" }]
foreach {name value} [list SLICE_LOGIC_MW [expr { $measured ? 1.0 : $logic_mw }] IR_LIMIT_PCT $limit_pct] {
  if { ![string is double -strict $value] || $value <= 0 } {
    fail "$name is not a positive number: $value"
  }
}
set powers [read_powers $power_file]
file mkdir $out

foreach library $env(IR_LIBRARIES) {
  read_liberty $library
}
read_db $odb
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl
set block [ord::get_db_block]
set supply [sta::OperatingConditions_voltage [sta::LibertyLibrary_default_operating_conditions \
  [lindex [get_libs *] 0]]]
set_pdnsim_net_voltage -net VDD -voltage $supply
set_pdnsim_net_voltage -net VSS -voltage 0
zero_activity

# logic power, scaled to the warp pass and then by 1.25
set macros {}
set cells {}
set static_w 0.0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [[$inst getMaster] getName] eq "fakeram_256x64" } {
    if { ![regexp {g_buffer\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} $name -> buffer bank] } {
      fail "macro $name names no buffer and bank"
    }
    lappend macros [list $name $buffer $bank]
  } else {
    set watts [expr { [dict exists $powers $name] ? [dict get $powers $name] : 0.0 }]
    lappend cells [list $name $watts]
    set static_w [expr { $static_w + $watts }]
  }
}
if { [llength $macros] != 8 || $static_w <= 0 } {
  fail "[llength $macros] macros and [format %.3g $static_w] W of logic power in $power_file"
}
if { $measured } {
  set logic_mw [expr { $static_w * 1e3 }]
}
set factor [expr { $logic_mw * 1e-3 / $static_w * $scale }]
foreach entry $cells {
  lassign $entry name watts
  set_instance_power $name [expr { $watts * $factor }]
}
puts [format "ir-map ogm_slice logic %.2f mW in %s, %.2f mW at the warp pass, %.2f mW at %.2f times" \
  [expr { $static_w * 1e3 }] $power_file $logic_mw [expr { $logic_mw * $scale }] $scale]

# macro cases
# In every cycle of a warp pass the four banks of the active buffer are read
# and one bank of the other buffer is written. The written bank changes from
# word to word, so each of the eight cases is solved and the worst kept.
set worst [dict create VDD {} VSS {}]
foreach active {0 1} {
  foreach written {0 1 2 3} {
    set case "active${active}_write${written}"
    foreach macro $macros {
      lassign $macro name buffer bank
      set accessed [expr { $buffer == $active || $bank == $written }]
      set_instance_power $name [expr { ($accessed ? $accessed_mw : $idle_mw) * 1e-3 * $scale }]
    }
    foreach net {VDD VSS} {
      set drops [solve $net $supply $out/$case.$net.csv]
      set kept [dict get $worst $net]
      dict for {name entry} $drops {
        if { ![dict exists $kept $name] || [lindex $entry 0] > [lindex [dict get $kept $name] 0] } {
          dict set kept $name [list {*}$entry $case]
        }
      }
      dict set worst $net $kept
      lassign [worst_of $drops] name drop
      puts [format "ir-map ogm_slice case %s %s worst %.2f mV at %s" $case $net [expr { $drop * 1e3 }] $name]
    }
  }
}

# worst of the cases on each rail, its place in um from the die's corner
set die [$block getDieArea]
set summary [open $out/ogm_slice.summary w]
puts $summary "supply_v $supply"
puts $summary "power_w [expr { ($logic_mw + 5 * $accessed_mw + 3 * $idle_mw) * 1e-3 * $scale }]"
puts $summary "width_um [ord::dbu_to_microns [$die dx]]"
puts $summary "height_um [ord::dbu_to_microns [$die dy]]"
foreach net {VDD VSS} {
  lassign [worst_of [dict get $worst $net]] name drop x y case
  puts [format "ir-map ogm_slice %s own drop %.2f mV (%.3f%% of %.2f V) at %s (%s, %s um), case %s" \
    $net [expr { $drop * 1e3 }] [expr { 100 * $drop / $supply }] $supply $name $x $y $case]
  puts $summary "${net}_drop_v $drop"
  puts $summary [list ${net}_cell $name]
  puts $summary "${net}_x_um [expr { $x - [ord::dbu_to_microns [$die xMin]] }]"
  puts $summary "${net}_y_um [expr { $y - [ord::dbu_to_microns [$die yMin]] }]"
}
close $summary

# supply pins, where the partition's own solve is fed
set channel [open $out/ogm_slice.pins.csv w]
foreach net {VDD VSS} {
  set pin_count 0
  foreach bterm [[$block findNet $net] getBTerms] {
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        puts $channel [format "%s,%s,%.3f,%.3f,%.3f,%.3f" $net [[$box getTechLayer] getName] \
          [ord::dbu_to_microns [expr { [$box xMin] - [$die xMin] }]] [ord::dbu_to_microns [expr { [$box yMin] - [$die yMin] }]] \
          [ord::dbu_to_microns [expr { [$box xMax] - [$die xMin] }]] [ord::dbu_to_microns [expr { [$box yMax] - [$die yMin] }]]]
        incr pin_count
      }
    }
  }
  if { $pin_count == 0 } {
    close $channel
    fail "no supply pins on $net"
  }
}
close $channel

# per-instance drop for the maps, in um from the die's corner
set channel [open $out/ogm_slice.cells.csv w]
foreach inst [$block getInsts] {
  set name [string map {\\ ""} [$inst getName]]
  if { ![dict exists $worst VDD $name] || ![dict exists $worst VSS $name] } {
    continue
  }
  set box [$inst getBBox]
  puts $channel [format "%s,%.3f,%.3f,%.3f,%.3f,%.6f,%.6f" $name \
    [ord::dbu_to_microns [expr { [$box xMin] - [$die xMin] }]] [ord::dbu_to_microns [expr { [$box yMin] - [$die yMin] }]] \
    [ord::dbu_to_microns [expr { [$box xMax] - [$die xMin] }]] [ord::dbu_to_microns [expr { [$box yMax] - [$die yMin] }]] \
    [lindex [dict get $worst VDD $name] 0] [lindex [dict get $worst VSS $name] 0]]
}
close $channel

# map at 4 pixels a micron, yellow at the limit of the sum
set pixels 4
set limit_v [expr { $limit_pct / 100.0 * $supply }]
set image [new_image [expr { int(ceil([ord::dbu_to_microns [$die dx]] * $pixels)) }] \
  [expr { int(ceil([ord::dbu_to_microns [$die dy]] * $pixels)) }]]
set channel [open $out/ogm_slice.cells.csv]
while { [gets $channel line] >= 0 } {
  lassign [split $line ,] name x0 y0 x1 y1 vdd vss
  fill_box image [expr { $x0 * $pixels }] [expr { $y0 * $pixels }] [expr { $x1 * $pixels }] [expr { $y1 * $pixels }] \
    [drop_colour [expr { max($vdd, $vss) / $limit_v }]]
}
close $channel
write_png $image $out/ogm_slice.png
puts "ir-map ogm_slice map of its own drop in $out/ogm_slice.png"
