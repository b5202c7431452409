# reopen the partitions' M6 bands
# The obstructions that kept the grid's M6 straps off the partitions go, so
# that the top's signals can use the bands.
foreach obstruction [[ord::get_db_block] getObstructions] {
  if { [[[$obstruction getBBox] getTechLayer] getName] == "M6" } {
    odb::dbObstruction_destroy $obstruction
  }
}
