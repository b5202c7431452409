source $::env(SLICE_FLOW_DIR)/scan_enable.tcl
slice_free_scan_enable
