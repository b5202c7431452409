source $::env(OGM_FLOW_DIR)/release_regions.tcl
source $::env(OGM_FLOW_DIR)/scan_stitch.tcl
