# spine-facing pins
# Every signal pin, clk included, goes on the south edge, where the placer
# puts it on M5 next to the logic it serves.
set names {}
foreach bterm [[ord::get_db_block] getBTerms] {
  if { [$bterm getSigType] ni {POWER GROUND} } {
    lappend names [$bterm getName]
  }
}
set_io_pin_constraint -region bottom:* -pin_names $names
