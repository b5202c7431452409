source $::env(SLICE_FLOW_DIR)/timing_report.tcl

# parasitics by corner
# The kit has one set of extraction rules. Reading it once leaves the fast
# corner a few ps off sign-off's hold, so it is read for each corner.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
slice_report_timing final
