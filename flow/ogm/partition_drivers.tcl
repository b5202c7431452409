# warp coefficient drivers
# Placement repair left chains of BUFx2 and BUFx3 on the warp coefficients'
# nets to the far partitions, about 0.1 ns a stage, and in the fourth top
# layout those paths missed setup by up to 71 ps. Every smaller buffer within
# six stages of a partition's warp input becomes a BUFx6f.
set block [ord::get_db_block]
set strong [[ord::get_db] findMaster BUFx6f_ASAP7_75t_SL]
set resized {}
foreach slice [$block getInsts] {
  if { [[$slice getMaster] getName] != "ogm_slice" } {
    continue
  }
  foreach input [$slice getITerms] {
    set net [$input getNet]
    if { ![string match warp_* [[$input getMTerm] getName]] || $net == "NULL" } {
      continue
    }
    for { set depth 0 } { $depth < 6 } { incr depth } {
      set driver [$net getFirstOutput]
      if { $driver == "NULL" } {
        break
      }
      set buffer [$driver getInst]
      if { ![regexp {^BUFx(\d+)} [[$buffer getMaster] getName] -> size] } {
        break
      }
      if { $size < 6 && ![dict exists $resized [$buffer getName]] } {
        $buffer swapMaster $strong
        dict set resized [$buffer getName] 1
      }
      set net [[$buffer findITerm A] getNet]
    }
  }
}
puts "ogm warp drivers: [dict size $resized] buffers now BUFx6f"
