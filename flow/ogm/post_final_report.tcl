# The kit has one set of extraction rules. Read once, the fast corner's hold
# stays a few ps off sign-off's, so the SPEF is read for each corner.
read_spef -corner slow $::env(RESULTS_DIR)/6_final.spef
read_spef -corner fast $::env(RESULTS_DIR)/6_final.spef
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# the port registers' clock arrival on the final extraction
source $::env(OGM_FLOW_DIR)/port_arrival.tcl
port_arrival_report $::env(REPORTS_DIR)/port_arrival_6_final.tsv final
