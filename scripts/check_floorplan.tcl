set root [file normalize [file join [file dirname [info script]] ..]]
set failures 0

proc verdict { item passed detail } {
  global failures
  if { !$passed } {
    incr failures
  }
  puts [format "%-4s %-28s %s" [expr { $passed ? "pass" : "FAIL" }] $item $detail]
}

proc microns { dbu } {
  return [ord::dbu_to_microns $dbu]
}

proc overlaps { box x1 y1 x2 y2 } {
  return [expr { [$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1 }]
}

proc is_register { master } {
  return [regexp {^(DFF|SDF|DHL|DLL)} [$master getName]]
}

proc check { root } {
  global env

  # flow settings
  set settings [dict create]
  set file [open [file join $root flow ogm_slice config.mk]]
  foreach line [split [read $file] "\n"] {
    if { [regexp {^export\s+(\w+)\s*\??=\s*(.*?)\s*$} $line -> name value] } {
      dict set settings $name $value
    }
  }
  close $file
  foreach name {MAX_ROUTING_LAYER IO_PLACER_V MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y} {
    if { ![dict exists $settings $name] } {
      error "flow/ogm_slice/config.mk does not set $name"
    }
  }

  # SLICE_ODB names another database than the flow's placed one.
  set odb [file join $root build ogm_slice results asap7 ogm_slice base 3_place.odb]
  if { [info exists env(SLICE_ODB)] } {
    set odb $env(SLICE_ODB)
  }
  if { ![file readable $odb] } {
    error "cannot read $odb"
  }
  read_db $odb
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set core [$block getCoreArea]
  set die [$block getDieArea]
  puts "ogm_slice floorplan check of $odb"

  # cells and macros
  set macros {}
  set cells {}
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr { [microns [$master getWidth]] * [microns [$master getHeight]] }]
    if { [$master getType] == "BLOCK" } {
      lappend macros $inst
      set macro_area [expr { $macro_area + $area }]
    } elseif { [string match CORE* [$master getType]] } {
      lappend cells $inst
      set cell_area [expr { $cell_area + $area }]
    }
    if { ![$inst isPlaced] } {
      error "instance [$inst getName] is not placed"
    }
  }
  set core_area [expr { [microns [$core dx]] * [microns [$core dy]] }]

  # utilization
  # The core is sized for 53% once the clock tree and repair have added
  # their cells, so the placed design may sit up to five points below.
  set utilization [expr { 100 * ($cell_area + $macro_area) / $core_area }]
  verdict utilization [expr { $utilization >= 48 && $utilization <= 58 }] \
    [format "%.1f%% of %.1f x %.1f um (band 48 to 58%%, target 53%%)" $utilization \
      [microns [$core dx]] [microns [$core dy]]]
  set ratio [expr { double([$core dx]) / [$core dy] }]
  verdict aspect [expr { abs($ratio - 1.6) <= 0.05 }] [format "%.3f:1 (1.6:1)" $ratio]

  # macro block
  set banks [dict create]
  foreach inst $macros {
    if { [[$inst getMaster] getName] != "fakeram_256x64" } {
      verdict macro_master 0 "unexpected macro [$inst getName]"
      continue
    }
    if { ![regexp {g_buffer\\?\[(\d)\\?\]\.g_bank\\?\[(\d)\\?\]} [$inst getName] -> buffer bank] } {
      error "no buffer and bank index in macro [$inst getName]"
    }
    dict set banks $buffer,$bank $inst
  }
  verdict macro_count [expr { [dict size $banks] == 8 }] "[dict size $banks] of 8 banks"

  set block_left [tcl::mathfunc::min {*}[lmap inst $macros { [$inst getBBox] xMin }]]
  set block_right [tcl::mathfunc::max {*}[lmap inst $macros { [$inst getBBox] xMax }]]
  set offset [expr { abs(($block_left + $block_right) - ([$core xMin] + [$core xMax])) / 2 }]
  set site [[lindex [$block getRows] 0] getSpacing]
  verdict macro_centred [expr { $offset <= $site }] [format "block centre %.3f um off the core centre" [microns $offset]]
  set north_tops [lmap key [dict keys $banks *,\[01\]] { [[dict get $banks $key] getBBox] yMax }]
  verdict macro_flush_north [expr { [llength $north_tops] == 4 && [lsort -unique $north_tops] == [$core yMax] }] \
    [format "north row tops at %s um, core top at %.3f um" \
      [join [lmap top [lsort -unique $north_tops] { format %.3f [microns $top] }] ", "] [microns [$core yMax]]]

  set overlaps 0
  set outside 0
  foreach inst $macros {
    set box [$inst getBBox]
    if { [$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax] } {
      incr outside
    }
    foreach other $macros {
      if { $other != $inst && [overlaps $box {*}[lmap side {xMin yMin xMax yMax} { [$other getBBox] $side }]] } {
        incr overlaps
      }
    }
  }
  verdict macro_legal [expr { $overlaps == 0 && $outside == 0 }] \
    "[expr { $overlaps / 2 }] overlapping pairs, $outside outside the core"

  set macro_width [[[lindex $macros 0] getMaster] getWidth]
  set macro_height [[[lindex $macros 0] getMaster] getHeight]
  for {set bank 0} {$bank < 4} {incr bank} {
    if { ![dict exists $banks 0,$bank] || ![dict exists $banks 1,$bank] } {
      verdict macro_bank_$bank 0 "bank $bank lacks a buffer"
      continue
    }
    set mirrored [dict get $banks 0,$bank]
    set upright [dict get $banks 1,$bank]
    set left [$mirrored getBBox]
    set right [$upright getBBox]
    set channel [expr { [$right xMin] - [$left xMax] }]
    # the south row stands under the north row with at most 1 um between
    set north_bottom [expr { [$core yMax] - $macro_height }]
    if { $bank / 2 == 0 } {
      set row_placed [expr { [$left yMin] == $north_bottom && [$right yMin] == $north_bottom }]
    } else {
      set lowest [expr { $north_bottom - $macro_height - [ord::microns_to_dbu 1.0] }]
      set row_placed [expr { [$left yMin] == [$right yMin] && [$left yMax] <= $north_bottom && [$left yMin] >= $lowest }]
    }
    set passed [expr { [$mirrored getOrient] == "MY" && [$upright getOrient] == "R0" \
      && $channel >= [ord::microns_to_dbu 14.0] && $row_placed \
      && [$mirrored getPlacementStatus] in {FIRM FIXED LOCKED COVER} && [$upright getPlacementStatus] in {FIRM FIXED LOCKED COVER} }]
    verdict macro_bank_$bank $passed [format "buffer 0 %s, buffer 1 %s, channel %.2f um (at least 14), row %d at %.3f and %.3f um" \
      [$mirrored getOrient] [$upright getOrient] [microns $channel] [expr { $bank / 2 }] \
      [microns [$left yMin]] [microns [$right yMin]]]
  }
  foreach row {0 1} {
    set inner 1,[expr { 2 * $row }]
    set outer 0,[expr { 2 * $row + 1 }]
    if { [dict exists $banks $inner] && [dict exists $banks $outer] } {
      set gap [expr { [[[dict get $banks $outer] getBBox] xMin] - [[[dict get $banks $inner] getBBox] xMax] }]
      verdict macro_back_to_back_$row [expr { $gap == 0 }] [format "pairs of row %d %.3f um apart" $row [microns $gap]]
    }
  }

  # keep-outs
  set halo_x [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_X]]
  set halo_y [ord::microns_to_dbu [dict get $settings MACRO_ROWS_HALO_Y]]
  set intruders 0
  foreach inst $cells {
    set box [$inst getBBox]
    foreach macro $macros {
      set outline [$macro getBBox]
      if { [overlaps $box [expr { [$outline xMin] - $halo_x }] [expr { [$outline yMin] - $halo_y }] \
        [expr { [$outline xMax] + $halo_x }] [expr { [$outline yMax] + $halo_y }]] } {
        incr intruders
      }
    }
  }
  verdict macro_halo [expr { $intruders == 0 }] [format "%d cells within %.1f x %.1f um of a macro" \
    $intruders [microns $halo_x] [microns $halo_y]]

  # regions
  source [file join $root flow ogm_slice regions.tcl]
  set regions [slice_regions $block]
  foreach region {lanes control channels} {
    set boxes [dict get $regions $region]
    set inside 0.0
    set members 0.0
    foreach inst $cells {
      set box [$inst getBBox]
      set x [expr { ([$box xMin] + [$box xMax]) / 2 }]
      set y [expr { ([$box yMin] + [$box yMax]) / 2 }]
      foreach area $boxes {
        lassign $area x1 y1 x2 y2
        if { $x >= $x1 && $x < $x2 && $y >= $y1 && $y < $y2 } {
          set inside [expr { $inside + [slice_cell_area $inst] }]
          if { [slice_planned_region [$inst getName]] == $region } {
            set members [expr { $members + [slice_cell_area $inst] }]
          }
          break
        }
      }
    }
    set area [slice_region_area $boxes]
    set density [expr { 100 * $inside / $area }]
    verdict region_$region [expr { $density <= 60 }] [format "%.1f um2, density %.1f%% (at most 60%%), %.0f%% of it planned here" \
      $area $density [expr { $inside > 0 ? 100 * $members / $inside : 0 }]]
  }

  # pins
  set misplaced {}
  set pin_layers {}
  foreach bterm [$block getBTerms] {
    if { [$bterm getSigType] in {POWER GROUND} } {
      continue
    }
    set boxes {}
    foreach pin [$bterm getBPins] {
      lappend boxes {*}[$pin getBoxes]
    }
    if { [llength $boxes] == 0 } {
      lappend misplaced [$bterm getName]
      continue
    }
    foreach box $boxes {
      dict incr pin_layers [[$box getTechLayer] getName]
      if { [$box yMin] != [$die yMin] || [[$box getTechLayer] getName] != [dict get $settings IO_PLACER_V] } {
        lappend misplaced [$bterm getName]
      }
    }
  }
  verdict signal_pins [expr { [llength $misplaced] == 0 && [dict get $settings IO_PLACER_V] == "M5" }] \
    "layers $pin_layers, [llength $misplaced] off the south edge or off M5 [lrange $misplaced 0 4]"

  # routing layers
  verdict routing_layer [expr { [dict get $settings MAX_ROUTING_LAYER] == "M6" }] \
    "MAX_ROUTING_LAYER [dict get $settings MAX_ROUTING_LAYER] (M6)"
  set m6 [$tech findLayer M6]
  set above {}
  foreach net [$block getNets] {
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { ![$box isVia] && [[$box getTechLayer] getRoutingLevel] > [$m6 getRoutingLevel] } {
          lappend above [$net getName]
        }
      }
    }
  }
  verdict layers_above_m6 [expr { [llength $above] == 0 }] "[llength [lsort -unique $above]] nets above M6"

  # reserved M6 bands
  set bands {}
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if { [[$box getTechLayer] getName] == "M6" && [$box xMin] <= [$die xMin] && [$box xMax] >= [$die xMax] } {
      lappend bands $box
    }
  }
  set band_height [tcl::mathop::+ 0 {*}[lmap box $bands { expr { [$box yMax] - [$box yMin] } }]]
  verdict m6_bands [expr { [llength $bands] == 3 && 3 * $band_height >= [$die dy] }] \
    [format "%d full-width bands, %.1f%% of the height (at least a third)" [llength $bands] \
      [expr { 100.0 * $band_height / [$die dy] }]]
  set straps_in_bands 0
  set m6_straps 0
  foreach name {VDD VSS} {
    set net [$block findNet $name]
    if { $net == "NULL" } {
      error "no supply net $name"
    }
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if { [$box isVia] || [[$box getTechLayer] getName] != "M6" } {
          continue
        }
        incr m6_straps
        foreach band $bands {
          if { [overlaps $box [$band xMin] [$band yMin] [$band xMax] [$band yMax]] } {
            incr straps_in_bands
          }
        }
      }
    }
    set pin_layers [lsort -unique [lmap pin [[$block findBTerm $name] getBPins] {
      [lindex [$pin getBoxes] 0] getTechLayer
    }]]
    verdict supply_pins_$name [expr { [llength $pin_layers] == 1 && [[lindex $pin_layers 0] getName] == "M6" }] \
      "[llength [[$block findBTerm $name] getBPins]] pins on [lmap layer $pin_layers { $layer getName }]"
  }
  verdict m6_bands_free [expr { $straps_in_bands == 0 && $m6_straps > 0 }] \
    "$straps_in_bands of $m6_straps M6 straps cross a band"

  # scan flops
  set registers {}
  set plain {}
  foreach inst $cells {
    set master [$inst getMaster]
    if { [is_register $master] } {
      dict set registers [$inst getName] ""
      if { ![string match SDFH* [$master getName]] } {
        lappend plain [$inst getName]
      }
    }
  }
  verdict scan_flops [expr { [llength $plain] == 0 }] \
    "[dict size $registers] registers, [llength $plain] without scan [lrange $plain 0 4]"

  # scan chains
  # Each chain is traced back from its scan_out port through buffers and
  # inverters, flop QN to flop SI, until it reaches its scan_in port.
  for {set chain 0} {$chain < 2} {incr chain} {
    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    if { $scan_in == "NULL" || $scan_out == "NULL" } {
      error "no scan ports for chain $chain"
    }
    set net [$scan_out getNet]
    set length 0
    set ends ""
    while { $net != "NULL" } {
      if { [lsearch -exact [lmap bterm [$net getBTerms] { $bterm getName }] "scan_in\[$chain\]"] >= 0 } {
        set ends "from scan_in\[$chain\]"
        break
      }
      set driver ""
      foreach iterm [$net getITerms] {
        if { [$iterm isOutputSignal] } {
          set driver $iterm
        }
      }
      if { $driver == "" } {
        set ends "at undriven net [$net getName]"
        break
      }
      set inst [$driver getInst]
      set master [$inst getMaster]
      if { [string match SDFH* [$master getName]] && [[$driver getMTerm] getName] == "QN" } {
        if { ![dict exists $registers [$inst getName]] || [dict get $registers [$inst getName]] != "" } {
          set ends "at [$inst getName], which is already on a chain"
          break
        }
        dict set registers [$inst getName] $chain
        incr length
        set net [[$inst findITerm SI] getNet]
      } elseif { [regexp {^(BUF|INV|HB)} [$master getName]] } {
        set net [[$inst findITerm A] getNet]
      } else {
        set ends "at [$inst getName] ([$master getName])"
        break
      }
    }
    verdict scan_chain_$chain [string match from* $ends] "$length flops to scan_out\[$chain\], $ends"
  }
  set unchained [lsearch -all -inline -exact [dict values $registers] ""]
  verdict scan_coverage [expr { [llength $unchained] == 0 }] "[llength $unchained] registers on no chain"

  # scan enable
  # scan_en is followed through every combinational cell; it may reach
  # scan flops' SE, clock gates and macros, but no register's data input.
  set visited [dict create]
  set front [list [[$block findBTerm scan_en] getNet]]
  set data_inputs {}
  set enables 0
  while { [llength $front] != 0 } {
    set net [lindex $front end]
    set front [lrange $front 0 end-1]
    if { $net == "NULL" || [dict exists $visited [$net getName]] } {
      continue
    }
    dict set visited [$net getName] 1
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      if { [is_register $master] } {
        if { $pin == "SE" } {
          incr enables
        } else {
          lappend data_inputs [$inst getName]/$pin
        }
      } elseif { [$master getType] != "BLOCK" && ![string match ICG* [$master getName]] } {
        foreach output [$inst getITerms] {
          if { [$output isOutputSignal] } {
            lappend front [$output getNet]
          }
        }
      }
    }
  }
  verdict scan_enable [expr { [llength $data_inputs] == 0 && $enables == [dict size $registers] }] \
    "reaches $enables of [dict size $registers] SE pins and [llength $data_inputs] data inputs [lrange $data_inputs 0 4]"
}

if { [catch { check $root } message] } {
  puts "FAIL check_floorplan: $message"
  exit 2
}
if { $failures != 0 } {
  puts "check_floorplan: $failures items fail"
  exit 1
}
puts "check_floorplan: every item passes"
exit 0
