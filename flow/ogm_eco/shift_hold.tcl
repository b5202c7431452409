# ECO pass 3, shift side: hold in shift mode on the routed top
#
# The earlier passes repair hold under the functional constraints only, and
# the routed layout kept shift-mode hold misses of a few picoseconds at the
# SI pins behind the scan_in ports and at the odometry port registers, whose
# budgets shift mode counts from scan_clk's mean arrival. This session times
# the routed database in shift mode from its extraction and lists every
# register data pin below the margin. The functional session that follows
# (boundary_eco.tcl) puts hold buffers in front of them where functional
# setup leaves room.
#
# Input: ECO_INPUT (the routed database of pass 2).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source [file join [file dirname [info script]] eco_common.tcl]
# ECO_ROUND names the pass (pass3 by default; pass 5 lists again)
set round [expr { [info exists ::env(ECO_ROUND)] ? $::env(ECO_ROUND) : "pass3" }]
eco_extract $round

# the budgets' reference registers are picked with the extracted wires, as
# sign-off picks them
set ::clock_tree_built 1
source $::env(OGM_SHIFT_SDC_FILE)

report_worst_slack -min
report_checks -path_delay min -group_path_count 20 -format end

# register data pins below the margin, at each corner
set margin 5.0
set out [open $::env(RESULTS_DIR)/eco_shift_hold_$round.tsv w]
foreach corner $::env(CORNERS) {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if { [$pin is_top_level_port] || ![regexp {/(D|SI)$} $name -> mterm] } {
      continue
    }
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    puts $out [join [list $name $inst $mterm $corner [get_property $end slack] $margin] \t]
  }
  puts "ogm shift hold eco: $corner, [llength $ends] endpoints below $margin ps"
}
close $out
