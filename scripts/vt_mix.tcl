set odb build/ogm_slice/results/asap7/ogm_slice/base/3_place.odb
if { [info exists env(ODB)] } {
  set odb $env(ODB)
}
set limit 35.0
if { [info exists env(SLVT_LIMIT_PERCENT)] } {
  set limit $env(SLVT_LIMIT_PERCENT)
}
if { ![string is double -strict $limit] } {
  error "SLVT_LIMIT_PERCENT is not a number: $limit"
}

proc read_block {db path} {
  if { ![file readable $path] } {
    error "cannot read $path"
  }
  odb::read_db $db $path
  set chip [$db getChip]
  if { $chip == "NULL" || [$chip getBlock] == "NULL" } {
    error "$path holds no block"
  }
  return [$chip getBlock]
}

# standard cells by threshold voltage flavour
# fill, decap and tap cells and macros are left out, but tie cells count
proc count_flavours {block} {
  set counts [dict create SL 0 R 0 L 0 physical 0 macro 0]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    set type [$master getType]
    if { ![string match CORE* $type] } {
      dict incr counts macro
      continue
    }
    if { $type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name] } {
      dict incr counts physical
      continue
    }
    if { ![regexp {_ASAP7_75t_(SL|R|L)$} $name -> flavour] } {
      error "no threshold voltage flavour in the name of $name ([$inst getName])"
    }
    dict incr counts $flavour
  }
  return $counts
}

proc print_mix {title counts} {
  set total [expr { [dict get $counts SL] + [dict get $counts R] + [dict get $counts L] }]
  if { $total == 0 } {
    error "no standard cells in $title"
  }
  puts "threshold voltage mix of $title"
  foreach {flavour label} {SL SLVT L LVT R RVT} {
    set count [dict get $counts $flavour]
    puts [format "%-5s %7d cells %6.2f%%" $label $count [expr { 100.0 * $count / $total }]]
  }
  puts [format "%-5s %7d cells" total $total]
  return $total
}

proc judge {what counts total limit} {
  set share [expr { 100.0 * [dict get $counts SL] / $total }]
  if { $share > $limit } {
    puts [format "vt-mix: FAIL, SLVT is %.2f%% of %s's %d cells, above the limit of %s%%" $share $what $total $limit]
    return 0
  }
  puts [format "vt-mix: PASS, SLVT is %.2f%% of %s's %d cells, limit %s%%" $share $what $total $limit]
  return 1
}

set block [read_block [ord::get_db] $odb]
set counts [count_flavours $block]
set total [print_mix "[$block getName] in $odb" $counts]
puts "counted: standard cells, tie cells included"
puts "left out: [dict get $counts physical] fill, decap and tap cells, [dict get $counts macro] macros"
set passed [judge [$block getName] $counts $total $limit]

# whole design: the top's own cells and each partition instance's cells
if { [info exists env(PARTITION_ODB)] } {
  set partition [read_block [odb::dbDatabase_create] $env(PARTITION_ODB)]
  set partition_counts [count_flavours $partition]
  set partition_total [print_mix "[$partition getName] in $env(PARTITION_ODB)" $partition_counts]
  set instances 0
  foreach inst [$block getInsts] {
    if { [[$inst getMaster] getName] == [$partition getName] } {
      incr instances
    }
  }
  if { $instances == 0 } {
    error "[$block getName] holds no instance of [$partition getName]"
  }
  set whole [dict create]
  foreach flavour {SL R L} {
    dict set whole $flavour [expr { [dict get $counts $flavour] + $instances * [dict get $partition_counts $flavour] }]
  }
  set whole_total [expr { $total + $instances * $partition_total }]
  puts "whole design: [$block getName]'s own $total cells and $instances instances of [$partition getName] with $partition_total each"
  if { ![judge "the whole design" $whole $whole_total $limit] } {
    set passed 0
  }
}

if { !$passed } {
  exit 1
}
