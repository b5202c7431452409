# One corner a session: with several corners loaded, every view would take
# the slow corner's clock-to-output delays.
set corner $::env(VIEW_CORNER)
set library_files [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES typical TYPICAL_LIB_FILES} $corner]
foreach library_file $::env($library_files) {
  read_liberty $library_file
}
read_db $::env(RESULTS_DIR)/6_final.odb
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::clock_tree_built 1
source $::env(SLICE_VIEWS_SDC_FILE)

file mkdir $::env(SLICE_VIEWS_DIR)
write_timing_model -library_name ogm_slice_$corner -cell_name ogm_slice \
  $::env(SLICE_VIEWS_DIR)/ogm_slice_$corner.lib
puts "ogm_slice view: $::env(SLICE_VIEWS_DIR)/ogm_slice_$corner.lib"
