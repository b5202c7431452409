set block [ord::get_db_block]

# clock wires
# The tree is routed on M4 and M5, whose resistance per micron is about 19
# ohm against the platform's estimate of 51, so the tree is sized for M5.
set_wire_rc -clock -layer M5

# macro clock buffers
# Each wrapper's ICGx1 would drive the macro's 25 fF clock pin with a slew of
# about 290 ps at the slow corner, beyond the macro's tables (227 ps). A
# buffer at the pin takes that load, and goes in before the tree so that the
# tree balances its delay.
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
foreach inst [$block getInsts] {
  if { ![[$inst getMaster] isBlock] } {
    continue
  }
  set clock_pin [$inst findITerm clk]
  set gated_clock [$clock_pin getNet]
  set wrapper [string range [$inst getName] 0 [string last / [$inst getName]]]
  set buffer [odb::dbInst_create $block $buffer_master ${wrapper}macro_clock_buffer]
  set buffered_clock [odb::dbNet_create $block ${wrapper}macro_clock_buffered]
  $clock_pin disconnect
  $clock_pin connect $buffered_clock
  [$buffer findITerm A] connect $gated_clock
  [$buffer findITerm Y] connect $buffered_clock
  lassign [$clock_pin getAvgXY] found x y
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
global_connect
detailed_placement
