source $::env(OGM_FLOW_DIR)/scan_enable.tcl
top_free_scan_enable
source $::env(OGM_FLOW_DIR)/partition_hold.tcl
