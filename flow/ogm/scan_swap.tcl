set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

source $::env(OGM_FLOW_DIR)/scan_clock.tcl

set swapped 0
set kept {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { ![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} [$master getName] -> drive flavor] } {
    continue
  }
  set root [scan_clock_root [[$inst findITerm CLK] getNet]]
  if { $root ni {core register scan_clk} } {
    lappend kept "[$inst getName] ($root)"
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  if { $scan_master == "NULL" } {
    utl::error FLW 940 "no SDFHx${drive}_ASAP7_75t_$flavor for [$inst getName]"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if { [dict get $nets QN] == "NULL" } {
    dict set nets QN [odb::dbNet_create $block ${name}_QN]
  }
  set module [$inst getModule]

  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block $scan_master $name]
  if { $module != "NULL" } {
    $module addInst $scan_flop
  }
  dict for {pin net} $nets {
    if { $net != "NULL" } {
      [$scan_flop findITerm $pin] connect $net
    }
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  incr swapped
}

set left [llength [lsearch -all -regexp [lmap inst [$block getInsts] { [$inst getMaster] getName }] {^DFF}]]
if { $left != [llength $kept] } {
  utl::error FLW 941 "[expr { $left - [llength $kept] }] flops have no scan twin"
}
foreach name [lsort $kept] {
  puts "ogm scan swap: $name stays out of the chains"
}
puts "ogm scan swap: $swapped flops are SDFH, [llength $kept] on raw functional clocks are not"
