# ECO pass 4, first session: setup and hold against the extracted routes
#
# The flow repairs on the partition views with OCV (ogm_slice_CORNER_ocv.lib,
# see flow/ogm_slice_views/views.tcl) from its wire estimates. This session
# times the routed database from its extraction on the same views and lets
# the resizer repair setup, then hold, on what routing left. It writes its
# changes down, and input_setup_apply.tcl makes them on the routed database
# of pass 3 in a session of its own, where only the nets on new or changed
# cells lose their wires, as in pass 3.
#
# Input: ECO_INPUT (the routed database of pass 3). Output:
# eco_pass4_changes.tsv in RESULTS_DIR.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] eco_common.tcl]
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
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_pass4.rpt {*}$::env(GLOBAL_ROUTE_ARGS)
estimate_parasitics -global_routing
eco_extract pass4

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

repair_timing -setup -setup_margin 5 -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal -verbose
repair_timing -hold -hold_margin 0 -verbose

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
puts "ogm input eco: $added new cells, $resized resized"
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
puts "ogm input eco: [dict size $changed] nets to route again"
# The routes of this session left guides that the detailed router could not
# follow on about 3,000 nets that no change touched, even when a fresh
# session routed them again. So this session only writes its changes down:
# every new cell with its master and place, every changed master, and the
# net of every pin on a changed net; input_setup_apply.tcl makes them on the
# untouched routed database.
set channel [open $::env(RESULTS_DIR)/eco_pass4_changes.tsv w]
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
puts "ogm input eco: changes in $::env(RESULTS_DIR)/eco_pass4_changes.tsv"
