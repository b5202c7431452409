source $::env(OGM_FLOW_DIR)/scan_enable.tcl
top_hold_scan_enable
global_connect

# shift-mode hold (shift_hold.tcl) on the global routes
source $::env(OGM_FLOW_DIR)/shift_hold.tcl
report_worst_slack -max
report_worst_slack -min
global_route -start_incremental
shift_hold_repair grt global_routing $::env(HOLD_SLACK_MARGIN)
detailed_placement
# with the layer assignment of the flow's own global route (ENABLE_RESISTANCE_AWARE)
set resistance {}
if { [info exists ::env(ENABLE_RESISTANCE_AWARE)] && $::env(ENABLE_RESISTANCE_AWARE) == 1 } {
  set resistance -resistance_aware
}
global_route -end_incremental {*}$resistance -congestion_report_file $::env(REPORTS_DIR)/congestion_post_shift_hold.rpt
estimate_parasitics -global_routing
check_placement -verbose
global_connect
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min

# the port registers' clock arrival on the global routes
source $::env(OGM_FLOW_DIR)/port_arrival.tcl
port_arrival_report $::env(REPORTS_DIR)/port_arrival_5_1_grt.tsv grt
