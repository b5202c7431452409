source $::env(OGM_FLOW_DIR)/release_regions.tcl
source $::env(OGM_FLOW_DIR)/scan_stitch.tcl
source $::env(OGM_FLOW_DIR)/partition_ties.tcl
