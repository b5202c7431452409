# clock root of a register
# The controllers' pulse registers and the register-side reset synchronizer
# run on the raw functional clocks, which are not scan_clk while shifting, so
# they stay out of the chains. Roots are traced through buffers, inverters
# and clock gates.
proc scan_clock_root { net } {
  for { set depth 0 } { $depth < 32 } { incr depth } {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if { $driver == "NULL" } {
      return ""
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if { [regexp {/u_(core|register)_occ/u_mode_select/} [$inst getName] -> domain] } {
      return $domain
    }
    if { [regexp {^ICGx} $master] } {
      set net [[$inst findITerm CLK] getNet]
    } elseif { [regexp {^(BUF|INV|CKINV|HB)} $master] } {
      set net [[$inst findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

