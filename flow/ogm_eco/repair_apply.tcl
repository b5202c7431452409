# ECO after routing, second session: the changes that repair.tcl wrote down
# are made on the routed database inside an incremental global route, which
# routes the nets that they touch again, with the flow's resistance-aware
# layer assignment, and keeps every other net's guides. The incremental
# route takes every net's wires off (seen on a test with one changed net),
# so the flow's detailed route lays every net again along its guide.
#
# A third session that made the changes once more on the routed database
# with its wires, took these guides and re-laid only the changed nets was
# tried once (runs/top_clock_tree.rst): its detailed route stopped on a pin
# without an access point (DRT-1231) until that pin's net lost its wires
# too, and the changed nets, routed among the kept wires, came out slower
# (final report -26.8 ps against +4.7 ps with every net laid again), so it
# is not part of the flow.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(ECO_INPUT)
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source [file join [file dirname [info script]] eco_common.tcl]
set block [ord::get_db_block]
set db [ord::get_db]
# the constraints, which the resistance-aware global route reads for the
# nets' slack
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)

eco_route_start
set nets [eco_make_changes $::env(RESULTS_DIR)/eco_changes.tsv]
eco_route_end repair [dict values $nets]
check_placement
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
