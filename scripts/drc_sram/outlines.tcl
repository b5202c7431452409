set top_odb $::env(TOP_ODB)
set slice_odb $::env(SLICE_ODB)
set sram_master $::env(SRAM_MASTER)
set outlines_file $::env(OUTLINES)

proc fail {message} {
  puts "drc-sram: FAIL, $message"
  exit 1
}

# Orientations are applied by hand, because the Tcl binding of
# dbTransform::apply takes no Rect.
proc place_point {orient dx dy x y} {
  switch $orient {
    R0 { return [list [expr {$dx + $x}] [expr {$dy + $y}]] }
    R90 { return [list [expr {$dx - $y}] [expr {$dy + $x}]] }
    R180 { return [list [expr {$dx - $x}] [expr {$dy - $y}]] }
    R270 { return [list [expr {$dx + $y}] [expr {$dy - $x}]] }
    MY { return [list [expr {$dx - $x}] [expr {$dy + $y}]] }
    MYR90 { return [list [expr {$dx - $y}] [expr {$dy - $x}]] }
    MX { return [list [expr {$dx + $x}] [expr {$dy - $y}]] }
    MXR90 { return [list [expr {$dx + $y}] [expr {$dy + $x}]] }
  }
  fail "unknown orientation $orient"
}

proc place_box {orient dx dy box} {
  lassign $box x0 y0 x1 y1
  lassign [place_point $orient $dx $dy $x0 $y0] ax ay
  lassign [place_point $orient $dx $dy $x1 $y1] bx by
  return [list [expr {min($ax, $bx)}] [expr {min($ay, $by)}] [expr {max($ax, $bx)}] [expr {max($ay, $by)}]]
}

proc box_of {rect} {
  return [list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]]
}

proc read_block {path} {
  if {![file readable $path]} {
    fail "$path is missing"
  }
  set db [odb::dbDatabase_create]
  if {[catch {odb::read_db $db $path} message]} {
    fail "$path can't be read: $message"
  }
  set chip [$db getChip]
  if {$chip eq "NULL"} {
    fail "$path holds no design"
  }
  return [$chip getBlock]
}

# SRAM outlines in the partition
set slice_block [read_block $slice_odb]
set slice_name [$slice_block getName]
set slice_dbu [$slice_block getDbUnitsPerMicron]
lassign [box_of [$slice_block getDieArea]] die_x0 die_y0 die_x1 die_y1
set srams {}
foreach inst [$slice_block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} {
    continue
  }
  lassign [box_of [$inst getBBox]] x0 y0 x1 y1
  set box [list [expr {$x0 - $die_x0}] [expr {$y0 - $die_y0}] [expr {$x1 - $die_x0}] [expr {$y1 - $die_y0}]]
  lappend srams [list [$inst getName] $box]
}
if {[llength $srams] == 0} {
  fail "$slice_odb holds no $sram_master instance"
}
set srams [lsort -index 0 $srams]

# partition instances in the top
set top_block [read_block $top_odb]
set top_dbu [$top_block getDbUnitsPerMicron]
if {$top_dbu != $slice_dbu} {
  fail "the top counts $top_dbu and the partition $slice_dbu database units to the micron"
}
set partitions {}
foreach inst [$top_block getInsts] {
  if {[[$inst getMaster] getName] eq $slice_name} {
    lappend partitions $inst
  }
}
if {[llength $partitions] == 0} {
  fail "$top_odb holds no instance of $slice_name"
}
set partitions [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $partitions]

set out [open $outlines_file w]
foreach inst $partitions {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$master getWidth] != $die_x1 - $die_x0 || [$master getHeight] != $die_y1 - $die_y0} {
    fail "$name is [$master getWidth] by [$master getHeight] in the top but the partition's die is [expr {$die_x1 - $die_x0}] by [expr {$die_y1 - $die_y0}]"
  }
  set transform [$inst getTransform]
  set orient [$transform getOrient]
  lassign [$transform getOffset] dx dy

  # The master's own outline, placed by the same table, must give the
  # instance's box, which holds the table to what the database does.
  set placed [place_box $orient $dx $dy [list 0 0 [$master getWidth] [$master getHeight]]]
  set expected [box_of [$inst getBBox]]
  if {$placed ne $expected} {
    fail "$name ($orient) places to $placed, but its box is $expected"
  }
  puts $out [format "partition %s %s %.3f %.3f %.3f %.3f" $name $orient \
    {*}[lmap value $placed {expr {double($value) / $top_dbu}}]]

  foreach sram $srams {
    lassign $sram sram_name box
    set placed [place_box $orient $dx $dy $box]
    puts $out [format "sram %s/%s %s %.3f %.3f %.3f %.3f" $name $sram_name $orient \
      {*}[lmap value $placed {expr {double($value) / $top_dbu}}]]
  }
}
close $out
puts "drc-sram: [llength $srams] $sram_master in $slice_name, [llength $partitions] instances of it in [$top_block getName]"
