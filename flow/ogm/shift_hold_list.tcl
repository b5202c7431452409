# shift-mode hold misses, listed in a session of its own
#
# The flow's sessions time the functional constraints (with scan_en free
# for repair), and shift mode counts the port budgets from scan_clk's mean
# arrival over every register, the register side's included, where the
# functional constraints count them from clk's or reg_clk's. OpenROAD keeps
# one set of constraints per session (a session with both modes defined as
# scenes timed the second mode's constraints in the first's scenes), so this
# session reads the database and the wire parasitics that its caller wrote,
# times them under the shift constraints and lists every register data pin
# below the margin at each corner (shift_hold.tcl reads the list).
#
# Environment: SHIFT_HOLD_DB, SHIFT_HOLD_SPEF (read at every corner, with
# %corner% in its name replaced by the corner's),
# SHIFT_HOLD_MARGIN (ps), SHIFT_HOLD_LIST (the list written),
# OGM_SHIFT_SDC_FILE, and the flow's CORNERS and liberty files.

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(SHIFT_HOLD_DB)
foreach corner $::env(CORNERS) {
  read_spef -corner $corner [string map [list %corner% $corner] $::env(SHIFT_HOLD_SPEF)]
}
# the budgets' reference registers are picked with these wires, as sign-off
# picks them with its own
set ::clock_tree_built 1
source $::env(OGM_SHIFT_SDC_FILE)

set margin $::env(SHIFT_HOLD_MARGIN)
set out [open $::env(SHIFT_HOLD_LIST) w]
foreach corner $::env(CORNERS) {
  set ends [find_timing_paths -path_delay min -scenes $corner -group_path_count 100000 \
    -endpoint_path_count 1 -slack_max $margin]
  set listed 0
  foreach end $ends {
    set pin [get_property $end endpoint]
    set name [get_full_name $pin]
    if { [$pin is_top_level_port] || ![regexp {/(D|SI)$} $name -> mterm] } {
      continue
    }
    set inst [[sta::sta_to_db_inst [$pin instance]] getName]
    puts $out [join [list $name $inst $mterm $corner [get_property $end slack] $margin] \t]
    incr listed
  }
  puts [format "ogm shift hold list: %s, %d register pins below %.1f ps" $corner $listed $margin]
}
puts [format "ogm shift hold list: worst shift hold %.2f ps" [expr { [sta::worst_slack_cmd min] * 1e12 }]]
close $out
