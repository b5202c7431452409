# The port registers' clock arrival table (flow/ogm/port_arrival.tcl) for a
# saved top database, in a session of the flow (make's run target):
#
#   PORT_ARRIVAL_DB          the database
#   PORT_ARRIVAL_PARASITICS  placement: the clock tree step's estimate (the
#                            tree's wire RC on M5); global_routing: the
#                            database routed globally again and estimated
#                            from those routes; or a SPEF file, read at
#                            every corner
#   PORT_ARRIVAL_STAGE       the stage's name in the table
#   PORT_ARRIVAL_OUT         the table written
#
# The flow writes the same table at the clock tree step, the global route
# step and the final report; this session makes it for a database that an
# earlier flow wrote, such as release 1.0's.

foreach variable {PORT_ARRIVAL_DB PORT_ARRIVAL_PARASITICS PORT_ARRIVAL_STAGE PORT_ARRIVAL_OUT} {
  if { ![info exists ::env($variable)] || $::env($variable) eq "" } {
    error "port arrival: $variable is not set"
  }
}
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(PORT_ARRIVAL_DB)
source $::env(LAYER_PARASITICS_FILE)
set ::clock_tree_built 1
source $::env(OGM_SDC_FILE)

set parasitics $::env(PORT_ARRIVAL_PARASITICS)
if { $parasitics eq "placement" } {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
} elseif { $parasitics eq "global_routing" } {
  source $::env(FASTROUTE_TCL)
  global_route {*}$::env(GLOBAL_ROUTE_ARGS)
  estimate_parasitics -global_routing
} elseif { [file isfile $parasitics] } {
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $parasitics
  }
} else {
  error "port arrival: PORT_ARRIVAL_PARASITICS is neither placement, global_routing nor a file: $parasitics"
}
source [file join [file dirname [file normalize [info script]]] .. .. flow ogm port_arrival.tcl]
port_arrival_report $::env(PORT_ARRIVAL_OUT) $::env(PORT_ARRIVAL_STAGE)
