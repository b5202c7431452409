source $::env(OGM_FLOW_DIR)/scan_enable.tcl
top_hold_scan_enable
global_connect
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
