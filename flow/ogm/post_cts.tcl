source $::env(OGM_FLOW_DIR)/scan_enable.tcl

# port budgets against the built tree
unset_input_delay [all_inputs -no_clocks]
unset_output_delay [all_outputs]
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)
estimate_parasitics -placement
report_clock_latency
report_worst_slack -max
report_worst_slack -min

# repair with scan_en free
top_free_scan_enable
repair_design_helper
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
top_hold_scan_enable

estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
