source $::env(OGM_FLOW_DIR)/partitions.tcl
source $::env(OGM_FLOW_DIR)/scan_swap.tcl
