set failures {}

# timing setup
if { ![check_setup -verbose] } {
  lappend failures "check_setup reports unconstrained or unclocked logic"
}

# constraints as written
# The committed SDC is read again to see every warning it raises, since the
# flow's own copy has already dropped whatever matched nothing.
utl::redirectStringBegin
read_sdc $::env(SLICE_SDC_FILE)
set messages [utl::redirectStringEnd]
foreach line [split $messages "\n"] {
  if { [regexp {WARNING|ERROR} $line] } {
    puts $line
    lappend failures "the SDC raises a warning"
  }
}

# legal placement
if { [catch { check_placement -verbose } message] } {
  puts $message
  lappend failures "check_placement fails"
}

# supply
# Repair buffers added since the power grid get their supply pins first.
# check_power_grid follows the metal from the pins, so a supply pin left off
# its net is caught by the loop below instead.
global_connect
set floating {}
foreach inst [[ord::get_db_block] getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if { $type ni {POWER GROUND} } {
      continue
    }
    set net [$iterm getNet]
    if { $net == "NULL" || [$net getName] != [expr { $type == "POWER" ? "VDD" : "VSS" }] } {
      lappend floating [$inst getName]/[[$iterm getMTerm] getName]
    }
  }
}
if { [llength $floating] != 0 } {
  puts "supply pins off their nets: [lrange $floating 0 9]"
  lappend failures "[llength $floating] supply pins are not on VDD or VSS"
}
foreach net {VDD VSS} {
  if { [catch { check_power_grid -net $net } message] } {
    puts $message
    lappend failures "$net is not connected throughout"
  }
}

if { [llength $failures] != 0 } {
  utl::error FLW 940 "placed partition fails: [join [lsort -unique $failures] {; }]"
}
puts "ogm_slice placed checks pass"
