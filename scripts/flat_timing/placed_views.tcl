set odb $env(PLACED_ODB)
set netlist $env(PLACED_NETLIST)
set spef $env(PLACED_SPEF)

if { ![file readable $odb] } {
  error "cannot read $odb"
}
foreach library $env(FLAT_LIBRARIES) {
  read_liberty $library
}
read_db $odb
source $env(FLOW_HOME)/platforms/asap7/setRC.tcl

# These parasitics come from the placement alone, for trying the flat run
# before routing. flat_timing.tcl gives no verdict on them.
file mkdir [file dirname $netlist] [file dirname $spef]
estimate_parasitics -placement -spef_file $spef
write_verilog $netlist
