set platform $env(FLOW_HOME)/platforms/asap7
set top $env(TRACE_TOP)
set netlists $env(TRACE_NETLISTS)
set out $env(TRACE_OUT)
set trace_chains [expr { ![info exists env(TRACE_MACROS_ONLY)] }]

# cell views
# only the LEF views are read, for the masters and pin directions
suppress_message ORD 2011
suppress_message ODB 394
read_lef [lindex [glob $platform/lef/asap7_tech_*.lef] 0]
foreach lef [lsort [glob $platform/lef/asap7sc7p5t_28_*_1x_*.lef]] {
  read_lef $lef
}
read_lef $platform/lef/fakeram_256x64.lef

foreach netlist $netlists {
  read_verilog $netlist
}
link_design $top
set block [ord::get_db_block]
file mkdir $out

# instance name as a path below the testbench's dut
# odb escapes a slash that belongs to a name, so a bare slash is a level of hierarchy
proc verilog_path { name } {
  set parts {}
  foreach part [split [string map [list "\\/" "\x01"] $name] /] {
    regsub -all {\\(.)} [string map [list "\x01" /] $part] {\1} part
    if { [regexp {^[A-Za-z_][A-Za-z0-9_$]*$} $part] } {
      lappend parts $part
    } else {
      lappend parts "\\$part "
    }
  }
  return "dut.[join $parts .]"
}

proc plain_name { name } {
  regsub -all {\\(.)} $name {\1} name
  return $name
}

proc drivers { net } {
  set found {}
  foreach iterm [$net getITerms] {
    if { [$iterm isOutputSignal] } {
      lappend found "[plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
    }
  }
  foreach bterm [$net getBTerms] {
    if { [$bterm getIoType] == "INPUT" } {
      lappend found "port [$bterm getName]"
    }
  }
  return $found
}

proc is_scan_flop { master } {
  return [expr { [$master findMTerm SI] != "NULL" && [$master findMTerm SE] != "NULL" }]
}

# clock root of a register: a port, or the scan clock controller that drives it
proc clock_root { net } {
  for { set depth 0 } { $depth < 64 } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "INPUT" } {
        return [$bterm getName]
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return "undriven"
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {u_(core|register)_occ} [plain_name [$inst getName]] -> domain] } {
      return $domain
    }
    if { [regexp {^ICG} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|HB|INV|CKINV)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return "other ($master)"
    }
    if { $net == "NULL" } {
      return "undriven"
    }
  }
  return "too deep"
}

# a net that scan_en drives through buffers alone
proc from_scan_enable { net } {
  for { set depth 0 } { $depth < 64 && $net != "NULL" } { incr depth } {
    foreach bterm [$net getBTerms] {
      if { [$bterm getName] == "scan_en" } {
        return 1
      }
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" || ![regexp {^(BUF|HB)} [[[$driver getInst] getMaster] getName]] } {
      return 0
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
  return 0
}

# chain elements reached from a net: scan inputs and scan_out ports, through
# buffers, inverters, lockup latches and the AND gates that scan_en opens at
# the partitions' chain inputs
proc next_on_chain { net } {
  set found {}
  set queue [list [list $net 0 {}]]
  while { [llength $queue] > 0 } {
    set queue [lassign $queue item]
    lassign $item net inversion cells
    # hold repair puts strings of more than 16 buffers on the top's shift paths
    if { [llength $cells] > 256 } {
      continue
    }
    foreach bterm [$net getBTerms] {
      if { [$bterm getIoType] == "OUTPUT" } {
        lappend found [list port $bterm $inversion $cells]
      }
    }
    foreach iterm [$net getITerms] {
      if { ![$iterm isInputSignal] } {
        continue
      }
      set inst [$iterm getInst]
      set master [$inst getMaster]
      set pin [[$iterm getMTerm] getName]
      set name [$master getName]
      if { $pin == "SI" && [is_scan_flop $master] } {
        lappend found [list flop $inst $inversion $cells]
        continue
      }
      if { [regexp {^(BUF|HB)} $name] && $pin == "A" } {
        set output Y
        set flip 0
      } elseif { [regexp {^(INV|CKINV)} $name] && $pin == "A" } {
        set output Y
        set flip 1
      } elseif { [regexp {^(DLL|DHL)} $name] && $pin == "D" } {
        set output Q
        set flip 0
      } elseif { [regexp {^AND2} $name] && $pin == "A" && [from_scan_enable [[$inst findITerm B] getNet]] } {
        set output Y
        set flip 0
      } else {
        continue
      }
      set next [[$inst findITerm $output] getNet]
      if { $next != "NULL" } {
        lappend queue [list $next [expr { $inversion ^ $flip }] [concat $cells [list $inst]]]
      }
    }
  }
  return $found
}

# scan flops and other registers
set scan_flops [dict create]
set other_registers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if { [is_scan_flop $master] } {
    dict set scan_flops $inst 1
  } elseif { [regexp {^(DFF|SDF)} [$master getName]] } {
    lappend other_registers "[plain_name [$inst getName]] ([$master getName])"
  }
}

set failures {}
set chains {}
set lockups 0

if { $trace_chains } {
  set scan_ins {}
  foreach bterm [$block getBTerms] {
    if { [regexp {^scan_in\[(\d+)\]$} [$bterm getName] -> index] } {
      lappend scan_ins [list $index $bterm]
    }
  }
  if { [llength $scan_ins] == 0 } {
    lappend failures "no scan_in port"
  }

  # trace every chain from its scan_in port
  set on_chain [dict create]
  foreach item [lsort -integer -index 0 $scan_ins] {
    lassign $item index bterm
    set net [$bterm getNet]
    set flops {}
    set inversion 0
    set cells_between 0
    set ending ""
    while { $ending == "" } {
      if { $net == "NULL" } {
        set ending "unconnected net"
        break
      }
      # a second driver is reported, and the chain is still followed so that
      # the simulation shows what it does
      set sources [drivers $net]
      if { [llength $sources] != 1 } {
        lappend failures "chain $index: net [plain_name [$net getName]] has [llength $sources] drivers: [join $sources {, }]"
      }
      # a chain ends at a scan_out port only where no scan input follows,
      # because a QN also reaches functional outputs through inverters
      set next [next_on_chain $net]
      set inputs [lsearch -all -inline -index 0 $next flop]
      if { [llength $inputs] == 0 } {
        set inputs [lmap item [lsearch -all -inline -index 0 $next port] {
          if { ![string match {scan_out*} [[lindex $item 1] getName]] } continue
          set item
        }]
      }
      if { [llength $inputs] != 1 } {
        set where [expr { [llength $flops] ? "after [plain_name [[lindex $flops end 0] getName]]" : "at the port" }]
        set ending "[llength $inputs] scan inputs or scan_out ports follow $where"
        break
      }
      lassign [lindex $inputs 0] kind object step cells
      set inversion [expr { $inversion ^ $step }]
      incr cells_between [llength $cells]
      foreach cell $cells {
        if { [regexp {^(DLL|DHL)} [[$cell getMaster] getName]] } {
          incr lockups
        }
        set cell_net [[$cell findITerm [expr { [$cell findITerm Y] != "NULL" ? "Y" : "Q" }]] getNet]
        set sources [drivers $cell_net]
        if { [llength $sources] != 1 } {
          lappend failures "chain $index: net [plain_name [$cell_net getName]] has [llength $sources] drivers: [join $sources {, }]"
        }
      }
      if { $kind == "port" } {
        set ending [$object getName]
        break
      }
      if { [dict exists $on_chain $object] } {
        set ending "[plain_name [$object getName]] is reached twice"
        break
      }
      dict set on_chain $object 1
      lappend flops [list $object $inversion [clock_root [[$object findITerm CLK] getNet]]]
      # QN inverts
      set inversion [expr { $inversion ^ 1 }]
      set net [[$object findITerm QN] getNet]
    }
    if { $ending != "scan_out\[$index\]" } {
      lappend failures "chain from scan_in\[$index\] ends at $ending, after [llength $flops] flops"
    }
    lappend chains [list $index $flops $inversion $cells_between $ending]
    puts [format "chain %d: scan_in\[%d\] -> %s, %d flops, %d buffers, inverters or latches between them, inversion %d" \
      $index $index $ending [llength $flops] $cells_between $inversion]
  }

  # every scan flop is on a chain
  set missing {}
  foreach inst [dict keys $scan_flops] {
    if { ![dict exists $on_chain $inst] } {
      lappend missing [plain_name [$inst getName]]
    }
  }
  puts "scan flops: [dict size $scan_flops] in the netlist, [dict size $on_chain] on chains, $lockups lockup latches"
  if { [llength $missing] > 0 } {
    lappend failures "[llength $missing] scan flops on no chain, such as [join [lrange [lsort $missing] 0 4] {, }]"
  }
  puts "registers without scan: [llength $other_registers]"
  foreach name [lrange [lsort $other_registers] 0 19] {
    puts "  $name"
  }
}

# macros
set macros {}
foreach inst [$block getInsts] {
  if { [[$inst getMaster] getName] == "fakeram_256x64" } {
    set name [plain_name [$inst getName]]
    set buffer -1
    set bank -1
    regexp {g_buffer\[(\d+)\]} $name -> buffer
    regexp {g_bank\[(\d+)\]} $name -> bank
    lappend macros [list $name [verilog_path [$inst getName]] $buffer $bank]
  }
}
set macros [lsort -index 0 $macros]
puts "macros: [llength $macros]"

# chain list, one flop a line in shift order
if { $trace_chains } {
  set file [open $out/chains.txt w]
  puts $file "# generated by scripts/scan_shift/trace.tcl from $netlists"
  puts $file "# chain position instance master clock_root inversion_from_scan_in"
  foreach chain $chains {
    lassign $chain index flops
    set position 0
    foreach flop $flops {
      lassign $flop inst inversion root
      puts $file "$index $position [plain_name [$inst getName]] [[$inst getMaster] getName] $root $inversion"
      incr position
    }
  }
  close $file
}

# testbench include
set longest 1
foreach chain $chains {
  set longest [expr { max($longest, [llength [lindex $chain 1]]) }]
}
set file [open $out/netlist.svh w]
puts $file "// generated by scripts/scan_shift/trace.tcl from $netlists"
puts $file ""
puts $file "localparam int CHAINS = [llength $chains];"
puts $file "localparam int LONGEST = $longest;"
puts $file "localparam int MACROS = [llength $macros];"

if { $trace_chains } {
  set lengths [lmap chain $chains { llength [lindex $chain 1] }]
  set ports [lmap chain $chains { lindex $chain 0 }]
  set through [lmap chain $chains { lindex $chain 2 }]
  puts $file "localparam int LENGTH \[CHAINS\] = '{[join $lengths {, }]};"
  puts $file "localparam int PORT \[CHAINS\] = '{[join $ports {, }]};"
  puts $file "localparam bit THROUGH \[CHAINS\] = '{[join $through {, }]};"

  # bit k of each vector belongs to position k, counted from scan_in
  foreach {vector test} {
    IN_PARITY   {$inversion}
    CORE_DOMAIN {$root == "core"}
    REGISTER_DOMAIN {$root == "register"}
  } {
    set values {}
    foreach chain $chains {
      set bits [lrepeat $longest 0]
      set position 0
      foreach flop [lindex $chain 1] {
        lassign $flop inst inversion root
        lset bits [expr { $longest - 1 - $position }] [expr $test]
        incr position
      }
      lappend values "${longest}'b[join $bits {}]"
    }
    puts $file "localparam bit \[LONGEST-1:0\] $vector \[CHAINS\] = '{[join $values {, }]};"
  }

  # capture enables and capture start registers of the scan clock
  # controllers, {chain, position} or -1
  foreach {name pattern} {
    CORE_ENABLE u_core_occ/u_capture_enable
    REGISTER_ENABLE u_register_occ/u_capture_enable
    CORE_START u_core_occ/capture_start
    REGISTER_START u_register_occ/capture_start
  } {
    set where {-1 -1}
    foreach chain $chains {
      set position 0
      foreach flop [lindex $chain 1] {
        if { [string first $pattern [plain_name [[lindex $flop 0] getName]]] >= 0 } {
          set where [list [lindex $chain 0] $position]
        }
        incr position
      }
    }
    puts $file "localparam int $name \[2\] = '{[join $where {, }]};"
  }

  # flop pins, bit k of a chain's vector is position k from scan_in
  puts $file ""
  puts $file "wire \[LONGEST-1:0\] flop_d \[CHAINS\];"
  puts $file "wire \[LONGEST-1:0\] flop_clk \[CHAINS\];"
  puts $file "wire \[LONGEST-1:0\] flop_state \[CHAINS\];"
  set chain_number 0
  foreach chain $chains {
    set position 0
    foreach flop [lindex $chain 1] {
      set path [verilog_path [[lindex $flop 0] getName]]
      puts $file "assign flop_d\[$chain_number\]\[$position\] = $path.D;"
      puts $file "assign flop_clk\[$chain_number\]\[$position\] = $path.CLK;"
      puts $file "assign flop_state\[$chain_number\]\[$position\] = !$path.QN;"
      incr position
    }
    incr chain_number
  }
}

puts $file ""
puts $file "localparam string MACRO_NAME \[MACROS\] = '{[join [lmap macro $macros { format {"%s"} [lindex $macro 0] }] {, }]};"
puts $file "localparam int MACRO_BUFFER \[MACROS\] = '{[join [lmap macro $macros { lindex $macro 2 }] {, }]};"
puts $file "localparam int MACRO_BANK \[MACROS\] = '{[join [lmap macro $macros { lindex $macro 3 }] {, }]};"
puts $file ""
puts $file "function automatic logic \[MACROS-1:0\] macro_chip_enables();"
puts $file "  return {[join [lreverse [lmap macro $macros { format %s.ce_in [lindex $macro 1] }]] {, }]};"
puts $file "endfunction"
puts $file ""
puts $file "function automatic logic \[MACROS-1:0\] macro_write_enables();"
puts $file "  return {[join [lreverse [lmap macro $macros { format %s.we_in [lindex $macro 1] }]] {, }]};"
puts $file "endfunction"
puts $file ""
set index 0
foreach macro $macros {
  set path [lindex $macro 1]
  puts $file "always @(posedge $path.clk) macro_edge($index, $path.ce_in, $path.we_in);"
  incr index
}
puts $file ""
puts $file "function automatic logic \[63:0\] macro_word(int macro, int address);"
puts $file "  case (macro)"
set index 0
foreach macro $macros {
  puts $file "    $index: return [lindex $macro 1].mem\[address\];"
  incr index
}
puts $file "    default: return 'x;"
puts $file "  endcase"
puts $file "endfunction"
puts $file ""
puts $file "`ifdef STUCK_MODEL"
puts $file "task automatic make_stuck(int macro, logic \[7:0\] address, logic \[63:0\] mask, logic \[63:0\] value);"
puts $file "  case (macro)"
set index 0
foreach macro $macros {
  set path [lindex $macro 1]
  puts $file "    $index: begin $path.stuck_address = address; $path.stuck_mask = mask; $path.stuck_value = value; end"
  incr index
}
puts $file "    default: \$fatal(1, \"no macro %0d\", macro);"
puts $file "  endcase"
puts $file "endtask"
puts $file "`endif"
close $file

if { [llength $failures] > 0 } {
  foreach failure $failures {
    puts "FAIL $failure"
  }
  exit 1
}
puts "trace: PASS"
