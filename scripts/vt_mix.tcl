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
if { ![file readable $odb] } {
  error "cannot read $odb"
}
read_db $odb
set block [ord::get_db_block]
if { $block == "NULL" } {
  error "$odb holds no block"
}

# standard cells by threshold voltage flavour
# fill, decap and tap cells and macros are left out, but tie cells count
set counts [dict create SL 0 R 0 L 0]
set left_out [dict create physical 0 macro 0]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set type [$master getType]
  if { ![string match CORE* $type] } {
    dict incr left_out macro
    continue
  }
  if { $type in {CORE_SPACER CORE_WELLTAP} || [regexp {^(FILLER|DECAP|TAPCELL)} $name] } {
    dict incr left_out physical
    continue
  }
  if { ![regexp {_ASAP7_75t_(SL|R|L)$} $name -> flavour] } {
    error "no threshold voltage flavour in the name of $name ([$inst getName])"
  }
  dict incr counts $flavour
}

set total [expr { [dict get $counts SL] + [dict get $counts R] + [dict get $counts L] }]
if { $total == 0 } {
  error "no standard cells in $odb"
}

puts "threshold voltage mix of [$block getName] in $odb"
puts "counted: standard cells, tie cells included"
puts "left out: [dict get $left_out physical] fill, decap and tap cells, [dict get $left_out macro] macros"
foreach {flavour label} {SL SLVT L LVT R RVT} {
  set count [dict get $counts $flavour]
  puts [format "%-5s %7d cells %6.2f%%" $label $count [expr { 100.0 * $count / $total }]]
}
puts [format "%-5s %7d cells" total $total]

set share [expr { 100.0 * [dict get $counts SL] / $total }]
if { $share > $limit } {
  puts [format "vt-mix: FAIL, SLVT is %.2f%% of %d cells, above the limit of %s%%" $share $total $limit]
  exit 1
}
puts [format "vt-mix: PASS, SLVT is %.2f%% of %d cells, limit %s%%" $share $total $limit]
