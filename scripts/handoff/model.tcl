source [file join [file dirname [info script]] common.tcl]
set corner $::env(HANDOFF_CORNER)

# One corner a session: with several corners loaded, every model would take
# the slow corner's delays.
read_corner $corner
read_db $::env(HANDOFF_DATABASE)
check_block_libraries
read_spef $views/${design}_$corner.spef

set ::clock_tree_built 1
source $::env(HANDOFF_MODEL_SDC)

set model $views/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
view_written $model

# insertion delay
set channel [open $model]
set pin ""
set type ""
set found 0
foreach line [split [read $channel] \n] {
  if { [regexp {^\s*pin\("?([^")]+)"?\)} $line -> pin] } {
    set type ""
  } elseif { [regexp {timing_type : (\S+);} $line -> type] } {
    if { ![string match *_clock_tree_path $type] } {
      set type ""
    }
  } elseif { $type ne "" && [regexp {^\s*cell_(rise|fall)\(scalar\)} $line -> edge] } {
  } elseif { $type ne "" && [regexp {^\s*values\("([-0-9.]+)"\)} $line -> value] } {
    puts [format "handoff %s %s: %s %s %s %.1f ps" $design $corner $pin $type $edge $value]
    incr found
  }
}
close $channel
if { $found == 0 } {
  utl::error FLW 993 "$model has no clock tree path"
}
puts "handoff: $corner model of $design done"
