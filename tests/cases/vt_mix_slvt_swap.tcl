read_db $env(PLACED_ODB)
set db [ord::get_db]

# every RVT and LVT cell to its SLVT twin
set swapped 0
foreach inst [[ord::get_db_block] getInsts] {
  set name [[$inst getMaster] getName]
  if { [regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} twin_name] } {
    set twin [$db findMaster $twin_name]
    if { $twin != "NULL" && [$inst swapMaster $twin] } {
      incr swapped
    }
  }
}
puts "swapped $swapped RVT and LVT cells to SLVT"

write_db $env(SWAPPED_ODB)
