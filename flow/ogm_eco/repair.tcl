# ECO after routing, first session: the last repairs on the extraction
#
# The flow repairs on the partition views with OCV (ogm_slice_CORNER_ocv.lib,
# see flow/ogm_slice_views/views.tcl) from its wire estimates, in both modes
# (flow/ogm/shift_hold.tcl). This session extracts the routed database, lists
# the shift-mode hold misses on that extraction in a session of its own
# (flow/ogm/shift_hold_list.tcl), lets the resizer repair functional setup,
# then functional hold, and puts hold buffers in front of the listed shift
# pins where functional setup leaves room. It writes its changes down, and
# repair_apply.tcl makes them on the routed database in a session of its
# own, where the nets on new or changed cells are routed globally again.
#
# Input: ECO_INPUT (the routed database). Output: eco_changes.tsv in
# RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] eco_common.tcl]
source $::env(OGM_FLOW_DIR)/shift_hold.tcl
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)

source $::env(FASTROUTE_TCL)

# The resizer's cell swaps call into the global router, which stops the
# session unless it holds routes, so every net is routed globally first; the
# resizer estimates the nets that it changes from those routes, and every
# other net keeps its extraction. The detailed wires stay.
set arguments {}
foreach {variable flag} {VIA_IN_PIN_MIN_LAYER -via_in_pin_bottom_layer VIA_IN_PIN_MAX_LAYER -via_in_pin_top_layer} {
  if { [info exists ::env($variable)] && $::env($variable) ne "" } {
    lappend arguments $flag $::env($variable)
  }
}
pin_access {*}$arguments
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
set spef [eco_extract repair]
# shift mode, on the same extraction
# The margins stand above sign-off's: on one routed top, sign-off timed a
# shift-mode input hold 2.9 ps that this session had left above 5 ps.
set shift_list [shift_hold_list eco $::env(ECO_INPUT) $spef 10.0]

set block [ord::get_db_block]
set before {}
set signal_cells {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
  foreach iterm [$inst getITerms] {
    if { [$iterm getNet] != "NULL" && ![[$iterm getNet] isSpecial] } {
      dict set signal_cells [$inst getName] 1
      break
    }
  }
}
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -group_path_count 10 -format end

# The detailed route after this pass lays every net again and moved the
# worst setup by 6 to 15 ps from this session's figure on three working
# builds (runs/top_clock_tree.rst), so setup aims at 25 ps; the resizer
# stopped at +10.9 ps on the last of them.
repair_timing -setup -setup_margin 25 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 5 -verbose
report_worst_slack -max
report_worst_slack -min
set shift_buffers [shift_hold_buffers eco $shift_list]
report_worst_slack -max

set moved {}
set resized 0
set added 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { ![dict exists $before $name] } {
    lappend moved $inst
    incr added
  } elseif { [dict get $before $name] ne [[$inst getMaster] getName] } {
    lappend moved $inst
    incr resized
  }
}
puts "ogm eco: $added new cells, $resized resized"
eco_legalize $moved

set changed {}
foreach inst $moved {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if { $net != "NULL" && ![$net isSpecial] } {
      dict set changed [$net getName] $net
    }
  }
}
# The legalizer takes the fillers out; a removed cell on a signal net would
# leave a net that this pass does not route again.
foreach name [dict keys $signal_cells] {
  if { [$block findInst $name] == "NULL" } {
    utl::error FLW 995 "the resizer removed $name, whose nets this pass does not route again"
  }
}
puts "ogm eco: [dict size $changed] nets to route again"
# The routes of this session left guides that the detailed router could not
# follow on about 3,000 nets that no change touched, even when a fresh
# session routed them again. So this session only writes its changes down:
# every new cell with its master and place, every changed master, and the
# net of every pin on a changed net; repair_apply.tcl makes them on the
# untouched routed database.
set channel [open $::env(RESULTS_DIR)/eco_changes.tsv w]
foreach inst $moved {
  set name [$inst getName]
  lassign [$inst getLocation] x y
  if { ![dict exists $before $name] } {
    puts $channel [join [list cell $name [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
  } else {
    puts $channel [join [list master $name [[$inst getMaster] getName] $x $y [$inst getOrient]] \t]
  }
}
dict for {name net} $changed {
  puts $channel [join [list net $name] \t]
  foreach iterm [$net getITerms] {
    puts $channel [join [list pin [[$iterm getInst] getName] [[$iterm getMTerm] getName] $name] \t]
  }
}
close $channel
puts "ogm eco: changes in $::env(RESULTS_DIR)/eco_changes.tsv"
