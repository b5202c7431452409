set platform $env(FLOW_HOME)/platforms/asap7
set fault $env(FAULT)

suppress_message ORD 2011
suppress_message ODB 394
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef
read_verilog $env(NETLIST)
link_design ogm_slice
set block [ord::get_db_block]
set db [ord::get_db]

proc tie { level } {
  global block db
  set master [$db findMaster [expr { $level ? "TIEHIx1_ASAP7_75t_R" : "TIELOx1_ASAP7_75t_R" }]]
  set net [$block findNet fault_level_$level]
  if { $net == "NULL" } {
    set net [odb::dbNet_create $block fault_level_$level]
    set cell [odb::dbInst_create $block $master fault_tie_$level]
    [$cell findITerm [expr { $level ? "H" : "L" }]] connect $net
  }
  return $net
}

proc reconnect { inst pin net } {
  set iterm [$inst findITerm $pin]
  $iterm disconnect
  $iterm connect $net
  puts "fault: [$inst getName] $pin now on [$net getName]"
}

# scan flops and macros in name order, so the choice does not depend on the file order
set flops {}
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [$master findMTerm SI] != "NULL" } {
    lappend flops [list [$inst getName] $inst]
  } elseif { [$master getName] == "fakeram_256x64" } {
    lappend macros [list [$inst getName] $inst]
  }
}
set flops [lmap item [lsort -index 0 $flops] { lindex $item 1 }]
set macros [lmap item [lsort -index 0 $macros] { lindex $item 1 }]
set count [llength $flops]

switch $fault {
  swap {
    # two SI nets exchanged, which cuts a loop out of the chains or crosses them
    set first [lindex $flops [expr { $count / 3 }]]
    set second [lindex $flops [expr { 2 * $count / 3 }]]
    set first_net [[$first findITerm SI] getNet]
    set second_net [[$second findITerm SI] getNet]
    reconnect $first SI $second_net
    reconnect $second SI $first_net
  }
  scan-enable-low {
    # this flop takes D while the others shift
    reconnect [lindex $flops [expr { $count / 2 }]] SE [tie 0]
  }
  scan-enable-high {
    # these flops shift in the capture; 64 of them, because one may find SI equal to D
    for { set i 0 } { $i < 64 } { incr i } {
      reconnect [lindex $flops [expr { $i * $count / 64 }]] SE [tie 1]
    }
  }
  macro-enabled {
    # the first macro takes the ungated clock and writes on every edge
    set macro [lindex $macros 0]
    set gate [[[[$macro findITerm clk] getNet] getFirstOutput] getInst]
    while { [regexp {^(BUF|HB)} [[$gate getMaster] getName]] } {
      set gate [[[[$gate findITerm A] getNet] getFirstOutput] getInst]
    }
    if { ![string match ICG* [[$gate getMaster] getName]] } {
      error "the clock of [$macro getName] does not come from a clock gate"
    }
    reconnect $macro clk [[$gate findITerm CLK] getNet]
    reconnect $macro ce_in [tie 1]
    reconnect $macro we_in [tie 1]
  }
  default {
    error "unknown fault $fault"
  }
}

write_verilog $env(FAULTY_NETLIST)
