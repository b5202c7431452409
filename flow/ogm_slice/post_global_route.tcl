source $::env(SLICE_FLOW_DIR)/scan_enable.tcl
source $::env(SLICE_FLOW_DIR)/timing_report.tcl
slice_hold_scan_enable

# repair buffers' supply
global_connect

slice_report_timing "global route"
