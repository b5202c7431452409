# port repeater chains
# Placement repair buffers the nets from the partitions' scan outputs to the
# ports at the south edge wherever the partitions leave room. In the earlier
# layouts such chains ran up to 450 um where the spine and a channel give
# 316 um, and with the top's registers balanced to the partitions' own they
# missed the output budget by up to 93 ps. Each chain from a partition
# output to an output port is laid again along that shorter route, a
# BUFx12f every 70 um, with the port's own buffer left at the port. The
# chains from the scan inputs to the first register of each scan chain,
# which func mode times against the input budget, are laid the same way
# where they run longer than 100 um.
source $::env(OGM_FLOW_DIR)/channels.tcl
set block [ord::get_db_block]
set lines [channel_lines $block]
set repeater_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_SL]
set spacing [ord::microns_to_dbu 70.0]
set shortest [ord::microns_to_dbu 100.0]

# repeaters along a route from net to input, the old ones destroyed
proc lay_chain { name old from to route master spacing } {
  set block [ord::get_db_block]
  set length [channel_length $route]
  set count [expr { max(0, int(ceil(double($length) / $spacing)) - 1) }]
  $to disconnect
  foreach inst $old {
    set output_net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    odb::dbNet_destroy $output_net
  }
  set previous $from
  for { set index 1 } { $index <= $count } { incr index } {
    set repeater [odb::dbInst_create $block $master ${name}_$index]
    set net [odb::dbNet_create $block ${name}_${index}_net]
    if { $repeater == "NULL" || $net == "NULL" } {
      utl::error FLW 985 "cannot create ${name}_$index, whose name is taken"
    }
    [$repeater findITerm A] connect $previous
    [$repeater findITerm Y] connect $net
    lassign [channel_along $route [expr { $index * $length / ($count + 1) }]] x y
    $repeater setLocation [expr { $x - [$master getWidth] / 2 }] [expr { $y - [$master getHeight] / 2 }]
    $repeater setPlacementStatus PLACED
    set previous $net
  }
  $to connect $previous
  return $count
}

set chains 0
set removed 0
set added 0
foreach bterm [$block getBTerms] {
  if { [$bterm getIoType] == "OUTPUT" } {
    set found [channel_output_chain $bterm]
    if { $found == {} } {
      continue
    }
    lassign $found driver chain
    set old [lrange $chain 0 end-1]
    set port_buffer [lindex $chain end]
    set route [channel_route $lines [channel_centre [$driver getBBox]] [channel_centre [$port_buffer getBBox]]]
    set count [lay_chain output_repeater_$chains $old [$driver getNet] [$port_buffer findITerm A] $route \
      $repeater_master $spacing]
    set from [[$driver getInst] getName]
  } elseif { [$bterm getIoType] == "INPUT" } {
    set found [channel_input_chain $bterm]
    if { $found == {} } {
      continue
    }
    lassign $found chain load
    if { ![regexp {^(DFF|SDF)} [[[$load getInst] getMaster] getName]] } {
      continue
    }
    set old [lrange $chain 1 end]
    set port_buffer [lindex $chain 0]
    set route [channel_route $lines [channel_centre [$load getBBox]] [channel_centre [$port_buffer getBBox]]]
    if { [channel_length $route] <= $shortest } {
      continue
    }
    set route [lreverse $route]
    set count [lay_chain input_repeater_$chains $old [[$port_buffer findITerm Y] getNet] $load $route \
      $repeater_master $spacing]
    set from [[$load getInst] getName]
  } else {
    continue
  }
  puts [format "ogm port repeaters: %s with %s, %.0f um, %d repeaters where there were %d" \
    [$bterm getName] $from [expr { [channel_length $route] / 1000.0 }] $count [llength $old]]
  incr removed [llength $old]
  incr added $count
  incr chains
}
puts "ogm port repeaters: $chains chains, $removed repeaters removed, $added placed"
