source [file join [file dirname [info script]] common.tcl]
source $::env(SCRIPTS_DIR)/util.tcl

read_corner slow
read_db $::env(HANDOFF_DATABASE)

# netlists
# The logical netlist leaves out fill, tap and other cells without a
# function, as the flow's own final netlist does. The physical netlist keeps
# every instance and its supply pins.
write_verilog -remove_cells [find_physical_only_masters] $views/$design.v
view_written $views/$design.v
write_verilog -include_pwr_gnd $views/${design}_physical.v
view_written $views/${design}_physical.v

# abstract
if { $::env(HANDOFF_ABSTRACT) } {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  view_written $views/$design.lef
}

# parasitics
# The kit's extraction rules hold a single RC model, so the three corners'
# files come from one extraction and are the same.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $views/${design}_slow.spef
view_written $views/${design}_slow.spef
foreach corner {typical fast} {
  file copy -force $views/${design}_slow.spef $views/${design}_$corner.spef
  view_written $views/${design}_$corner.spef
}
# extraction leaves its capacitance summary in the flow's folder
file delete -force $design.totCap

puts "handoff: layout views of $design done"
