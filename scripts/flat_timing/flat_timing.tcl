set corner $env(FLAT_CORNER)
set mode $env(FLAT_MODE)
set out $env(FLAT_OUT)
set sdc $env(FLAT_SDC)
set libraries $env(FLAT_LIBRARIES)
set slice_netlist $env(SLICE_NETLIST)
set slice_spef $env(SLICE_SPEF)
set top_netlist $env(TOP_NETLIST)
set top_spef $env(TOP_SPEF)
set estimate [expr { [info exists env(FLAT_ESTIMATE)] && $env(FLAT_ESTIMATE) eq "1" }]
set slice_count 8

proc fail { message } {
  puts "flat-timing: FAIL $::corner $::mode, $message"
  exit 1
}

proc captured { command } {
  sta::redirect_string_begin
  set status [catch { uplevel 1 $command } message]
  set text [sta::redirect_string_end]
  if { $status } {
    fail "$command stopped: $message"
  }
  return $text
}

if { $corner ni {slow fast} || $mode ni {func shift} } {
  fail "no such corner or mode"
}
if { [llength $libraries] == 0 } {
  fail "no Liberty files for the corner"
}
foreach file [list $slice_netlist $slice_spef $top_netlist $top_spef $sdc {*}$libraries] {
  if { ![file readable $file] } {
    fail "cannot read $file"
  }
}
file mkdir $out

# estimate_parasitics writes its SPEF with this fixed date, and a flat run on
# such a file is no sign-off
if { !$estimate } {
  foreach file [list $slice_spef $top_spef] {
    set channel [open $file]
    set header [read $channel 400]
    close $channel
    if { [string first {*DATE "11:11:11 Fri 11 11, 1111"} $header] >= 0 } {
      fail "$file holds parasitics estimated from the placement; set FLAT_ESTIMATE=1 to try it"
    }
  }
}

# libraries
# The kit's cells come first, so the SDC's ps and fF are the session's units.
foreach library $libraries {
  read_liberty $library
}
if { abs([sta::unit_scale time] / 1e-12 - 1) > 1e-6 || abs([sta::unit_scale capacitance] / 1e-15 - 1) > 1e-6 } {
  fail "the first Liberty file does not set ps and fF as the units"
}

# both levels
read_verilog $slice_netlist
read_verilog $top_netlist
if { ![link_design ogm] } {
  fail "ogm does not link"
}

set slices [lsort [get_cells -quiet u_slice*]]
if { [llength $slices] != $slice_count } {
  fail "[llength $slices] partition instances in the top, not $slice_count"
}
foreach slice $slices {
  if { [get_property $slice ref_name] ne "ogm_slice" || ![get_property $slice is_hierarchical] } {
    fail "[get_full_name $slice] is not a linked ogm_slice netlist"
  }
}

# A cell that no Liberty file describes links as a black box, and its paths
# would vanish from every report. Tap and fill cells have no pins in the
# netlist and are left out.
set leaves [get_cells -hierarchical -quiet -filter "is_hierarchical==0" *]
set unknown {}
foreach cell $leaves {
  if { [get_property $cell liberty_cell] eq "" && [llength [get_pins -quiet -of_objects $cell]] } {
    lappend unknown [get_full_name $cell]
  }
}
if { [llength $unknown] } {
  fail "[llength $unknown] cells without Liberty, first [lindex $unknown 0]"
}
puts "flat-timing $corner $mode cells [llength $leaves]"

# parasitics
read_spef $top_spef
foreach slice $slices {
  read_spef -path [get_full_name $slice] $slice_spef
}
# A driver whose net has no load, such as a spare tie cell or an unread
# input port, has no parasitics in either SPEF and is left out.
set annotation [captured { report_parasitic_annotation -report_unannotated }]
set channel [open $out/annotation.txt w]
puts $channel $annotation
close $channel
if { ![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation \
       -> listed names partial] } {
  fail "report_parasitic_annotation gave no counts of unannotated drivers"
}
set unannotated {}
foreach name [split $names \n] {
  set name [string trim $name]
  if { $name eq "" } {
    continue
  }
  set pin [sta::find_pin $name]
  if { $pin eq "NULL" } {
    fail "report_parasitic_annotation names $name, which is no pin"
  }
  set net [$pin net]
  if { $net eq "NULL" } {
    set net [get_nets -quiet $name]
  }
  if { $net ne "" && $net ne "NULL" && [llength [sta::net_load_pins $net]] } {
    lappend unannotated $name
  }
}
puts "flat-timing $corner $mode drivers without parasitics $listed, of them loaded [llength $unannotated], partly annotated $partial"
if { [llength $unannotated] || $partial } {
  fail "[llength $unannotated] loaded drivers without parasitics and $partial partly without, see $out/annotation.txt"
}

# constraints
# In shift mode OpenSTA drops the rising arc of an ICG whose SE is held at 1,
# because the library's conditional arc for that state has a falling edge
# only, so every register behind a functional clock gate would go unclocked.
# The run-time copy of the shift SDC holds scan_en at 1 on every other load of
# its buffer tree instead of at the port, which leaves the test enables free
# and the gates open. The checks on those gates' SE and ENA pins are disabled,
# as the constant would have done.
proc hold_scan_enable { value } {
  set loads {}
  set port_net [get_nets -quiet scan_en]
  if { [llength $port_net] != 1 } {
    fail "no net scan_en at the top to hold"
  }
  set nets [list [list $port_net $value]]
  while { [llength $nets] } {
    set nets [lassign $nets entry]
    lassign $entry net level
    foreach pin [sta::net_load_pins $net] {
      if { [get_property $pin is_port] } {
        continue
      }
      set cell [get_property [$pin instance] liberty_cell]
      if { $cell eq "" } {
        fail "scan_en reaches [get_full_name $pin], which has no Liberty cell"
      }
      if { [get_property $cell is_buffer] || [get_property $cell is_inverter] } {
        set next [expr { [get_property $cell is_inverter] ? !$level : $level }]
        set output [get_pins -of_objects [$pin instance] -filter "direction==output"]
        lappend nets [list [get_nets -of_objects $output] $next]
      } elseif { [string match ICG* [get_name $cell]] && [get_property $pin lib_pin_name] eq "SE" } {
        set_disable_timing -from CLK -to SE [$pin instance]
        set_disable_timing -from CLK -to ENA [$pin instance]
        incr ::freed_test_enables
      } else {
        dict lappend loads $level $pin
      }
    }
  }
  dict for {level pins} $loads {
    set_case_analysis $level $pins
    puts "flat-timing $::corner $::mode scan_en held at $level on [llength $pins] pins"
  }
}

set ::clock_tree_built [expr { !$estimate }]
set ::freed_test_enables 0
set channel [open $sdc]
set sdc_text [read $channel]
close $channel

# The top's netlist is flat, and sta reads the divider in its escaped names
# as two characters (\/), so a ? that stands for the divider in a cell
# pattern becomes a *. The copy must then match what the original names.
set cell_patterns 0
foreach {match} [regexp -all -inline {\[get_cells [^]]*\]} $sdc_text] {
  if { [string first ? $match] >= 0 } {
    set sdc_text [string map [list $match [string map {? *} $match]] $sdc_text]
    incr cell_patterns
  }
}

# port budget reference
# doc/interface.rst counts the port budgets from the mean clock arrival at
# the top's own registers, which is what at_mean_arrival takes at sign-off,
# where the partitions are views. Here it would take the partitions'
# registers too, so the run-time copy asks for the register nearest the
# top's mean instead.
proc at_top_mean_arrival { clock } {
  lassign [::clock_arrival::measure $clock] name pins means
  if { ![dict size $means] } {
    return [list -clock $name]
  }
  set times {}
  dict for {pin corners} $pins {
    if { ![string match u_slice* [sta::get_full_name $pin]] } {
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
  }
  if { ![dict size $times] } {
    fail "no top register on $name to count the port budgets from"
  }
  set top_means [dict map {corner values} $times { expr { [tcl::mathop::+ {*}$values] / [llength $values] } }]
  set ranked {}
  dict for {pin corners} $pins {
    if { [string match u_slice* [sta::get_full_name $pin]] } {
      continue
    }
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if { ![dict exists $rising $name] } {
      continue
    }
    set off 0
    dict for {corner time} [dict get $rising $name] {
      set off [expr { max($off, abs($time - [dict get $top_means $corner])) }]
    }
    lappend ranked [list $off [sta::get_full_name $pin] $pin]
  }
  if { ![llength $ranked] } {
    fail "every top register on $name is clocked inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off label pin
  set ::clock_arrival::chosen($name,$label) $pin
  return [list -clock $name -reference_pin $pin]
}
set references [regsub -all {\[at_mean_arrival } $sdc_text {[at_top_mean_arrival } sdc_text]

set port_case {set_case_analysis 1 [get_ports scan_en]}
set scan_enable_lines 0
if { $mode eq "shift" } {
  set scan_enable_lines [regsub -all -line "^[string map {[ \\[ ] \\]} $port_case]\$" $sdc_text {hold_scan_enable 1} sdc_text]
  if { $scan_enable_lines != 1 } {
    fail "$sdc holds scan_en at 1 on $scan_enable_lines lines, not one, so the run-time copy cannot be made"
  }
}
set flat_sdc $out/[file rootname [file tail $sdc]]_flat.sdc
set channel [open $flat_sdc w]
puts -nonewline $channel $sdc_text
close $channel
puts "flat-timing $corner $mode run-time SDC $flat_sdc, $cell_patterns cell patterns, $references budget references and $scan_enable_lines scan_en line changed"

set sourced [captured { source $flat_sdc }]
puts -nonewline $sourced
if { [regexp -line {^Warning.*} $sourced warning] } {
  fail "$flat_sdc warns: $warning"
}
if { $mode eq "shift" } {
  puts "flat-timing $corner $mode scan_en left free on $::freed_test_enables clock gate test enables"
}
if { !$estimate } {
  set_propagated_clock [all_clocks]
}

# port budget references and boundary skew
# Both means are printed for each reference, of every register in the
# session and of the top's own, and for each clock that reaches the
# partitions the skew across the boundary, the top's mean less the
# partitions' mean (a positive skew launches late into the partitions).
if { ![array exists ::clock_arrival::chosen] || [array size ::clock_arrival::chosen] == 0 } {
  fail "the SDC picked no register for its port budgets"
}
foreach chosen [array names ::clock_arrival::chosen] {
  lassign [split $chosen ,] clock reference
  lassign [::clock_arrival::measure $clock] name pins means
  set top {}
  set partitions {}
  dict for {pin corners} $pins {
    if { ![string match u_slice* [get_full_name $pin]] } {
      lappend top [lindex [dict values $corners] 0]
    } else {
      lappend partitions [lindex [dict values $corners] 0]
    }
  }
  if { [llength $top] == 0 } {
    fail "no top register on $clock to take a mean from"
  }
  set top_mean [expr { [tcl::mathop::+ {*}$top] / [llength $top] }]
  puts [format "flat-timing %s %s budget reference %s on %s, mean of all %d registers %.1f ps, of the top's %d %.1f ps" \
    $corner $mode $reference $clock [dict size $pins] [expr { [lindex [dict values $means] 0] * 1e12 }] \
    [llength $top] [expr { $top_mean * 1e12 }]]
  if { [llength $partitions] > 0 } {
    set partition_mean [expr { [tcl::mathop::+ {*}$partitions] / [llength $partitions] }]
    puts [format "flat-timing %s %s boundary skew on %s %.1f ps, the top's %d registers at %.1f ps, the partitions' %d at %.1f ps" \
      $corner $mode $clock [expr { ($top_mean - $partition_mean) * 1e12 }] [llength $top] [expr { $top_mean * 1e12 }] \
      [llength $partitions] [expr { $partition_mean * 1e12 }]]
  }
}

# unconstrained and unclocked
set setup_check [captured { check_setup -verbose }]
set channel [open $out/check_setup.txt w]
puts $channel $setup_check
close $channel
set warnings [regexp -all -line {^Warning: .*} $setup_check]

# An input that the SDC bounds by set_max_delay alone, with no budget, has no
# input delay on purpose, so that warning is taken back for it.
set max_delay_inputs {}
if { [regexp {Warning: There (?:is|are) \d+ input ports? missing set_input_delay\.\n((?:  \S+\n?)+)} $setup_check -> listed] } {
  set unbounded 0
  foreach port $listed {
    if { [regexp -line "^set_max_delay \[0-9.\]+ -from \\\[get_ports $port\\\]\$" $sdc_text] } {
      lappend max_delay_inputs $port
    } else {
      incr unbounded
    }
  }
  if { !$unbounded } {
    incr warnings -1
  }
}
puts "flat-timing $corner $mode inputs bounded by set_max_delay alone: [expr { [llength $max_delay_inputs] ? [join $max_delay_inputs] : "none" }]"
regexp {There are (\d+) unconstrained endpoints} $setup_check -> unconstrained
if { ![info exists unconstrained] } {
  set unconstrained 0
}
puts "flat-timing $corner $mode unconstrained endpoints $unconstrained, check_setup warnings $warnings"

# slack
set failures {}
if { $warnings } {
  lappend failures "check_setup has $warnings warnings, see $out/check_setup.txt"
}
foreach {check side} {setup max hold min} {
  set worst [worst_slack -$side]
  set violations [sta::endpoint_violation_count $side]
  if { ![string is double -strict $worst] || abs($worst) > 1e6 } {
    lappend failures "no $check paths"
    continue
  }
  # Paths across a partition boundary are judged by the worst slack through
  # the leaf pin that drives each boundary net (its loads, where a top port
  # drives it). That slack also counts the driver's paths to loads on its
  # own side, so the figure can only be lower than the boundary's own. A
  # report_checks -through every boundary pin had not ended after an hour
  # at the slow corner. Nets that carry a clock to a partition are left to
  # the clock checks: with them in, the slow func session on the ECO layout
  # stayed in this section for 28 minutes until it was stopped (which
  # command held it was not found), and without them it ended in minutes.
  set boundary_worst ""
  set boundary_pin ""
  foreach net [get_nets -of_objects [get_pins u_slice*/*]] {
    set pins {}
    set clock 0
    foreach driver [sta::net_driver_pins $net] {
      if { [sta::is_clock $driver] } {
        set clock 1
      } elseif { ![get_property $driver is_port] } {
        lappend pins $driver
      }
    }
    if { $clock } {
      continue
    }
    if { [llength $pins] == 0 } {
      set pins [sta::net_load_pins $net]
    }
    foreach driver $pins {
      set slack [get_property $driver slack_$side]
      if { ![string is double -strict $slack] || abs($slack) > 1e6 } {
        continue
      }
      if { $boundary_worst eq "" || $slack < $boundary_worst } {
        set boundary_worst $slack
        set boundary_pin $driver
      }
    }
  }
  if { $boundary_pin ne "" } {
    set boundary [captured { report_checks -path_delay $side -through $boundary_pin -format full_clock_expanded -digits 2 }]
    set channel [open $out/${check}_boundary.rpt w]
    puts $channel $boundary
    close $channel
  }
  if { $boundary_worst eq "" } {
    lappend failures "no $check path across a partition boundary"
    set boundary_worst none
  } else {
    set boundary_worst [format %.2f $boundary_worst]
  }
  puts [format "flat-timing %s %s %s worst %.2f ps, %d failing endpoints, through the partition boundary nets %s ps" \
    $corner $mode $check $worst $violations $boundary_worst]
  set paths [captured "report_checks -path_delay $side -group_path_count 20 -format full_clock_expanded \
    -fields {slew cap input_pins fanout} -digits 2"]
  if { ![regexp {Startpoint} $paths] } {
    lappend failures "no $check path report"
  }
  set channel [open $out/$check.rpt w]
  puts $channel $paths
  close $channel
  if { $worst < 0 } {
    lappend failures [format "%s slack %.2f ps" $check $worst]
  }
}

if { [llength $failures] } {
  fail [join $failures "; "]
}
if { $estimate } {
  puts "flat-timing: ESTIMATE $corner $mode, placed netlists and estimated parasitics, no verdict"
  exit 2
}
puts "flat-timing: PASS $corner $mode"
exit 0
