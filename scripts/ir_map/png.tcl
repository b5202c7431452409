# PNG maps of the drop

# blue through green to yellow at the limit, red at twice the limit and
# black beyond
proc drop_colour { fraction } {
  if { $fraction > 2.0 } {
    return {0 0 0}
  }
  set fraction [expr { max(0.0, $fraction) }]
  set stops {{0.0 40 60 200} {0.5 40 180 80} {1.0 240 220 40} {2.0 220 30 30}}
  foreach low [lrange $stops 0 end-1] high [lrange $stops 1 end] {
    lassign $low f0 r0 g0 b0
    lassign $high f1 r1 g1 b1
    if { $fraction <= $f1 } {
      set t [expr { ($fraction - $f0) / ($f1 - $f0) }]
      return [list [expr { round($r0 + $t * ($r1 - $r0)) }] [expr { round($g0 + $t * ($g1 - $g0)) }] \
        [expr { round($b0 + $t * ($b1 - $b0)) }]]
    }
  }
}

# The image is a dict of width, height and a flat list of RGB values, white
# where nothing is drawn. Boxes are in pixels, y upward as in the layout.
proc new_image { width height } {
  return [dict create width $width height $height pixels [lrepeat [expr { $width * $height * 3 }] 255]]
}

proc fill_box { image_name x0 y0 x1 y1 colour } {
  upvar 1 $image_name image
  set width [dict get $image width]
  set height [dict get $image height]
  set pixels [dict get $image pixels]
  dict set image pixels {}
  set x0 [expr { max(0, int(floor($x0))) }]
  set x1 [expr { min($width - 1, max($x0, int(ceil($x1)) - 1)) }]
  set y0 [expr { max(0, int(floor($y0))) }]
  set y1 [expr { min($height - 1, max($y0, int(ceil($y1)) - 1)) }]
  lassign $colour red green blue
  for { set y $y0 } { $y <= $y1 } { incr y } {
    set row [expr { ($height - 1 - $y) * $width }]
    for { set x $x0 } { $x <= $x1 } { incr x } {
      set index [expr { ($row + $x) * 3 }]
      lset pixels $index $red
      lset pixels [incr index] $green
      lset pixels [incr index] $blue
    }
  }
  dict set image pixels $pixels
}

proc png_chunk { type data } {
  set body $type$data
  return [binary format I [string length $data]]$body[binary format I [zlib crc32 $body]]
}

proc write_png { image file { comment "" } } {
  set width [dict get $image width]
  set height [dict get $image height]
  set pixels [dict get $image pixels]
  set raw ""
  set stride [expr { $width * 3 }]
  for { set y 0 } { $y < $height } { incr y } {
    append raw \x00 [binary format c* [lrange $pixels [expr { $y * $stride }] [expr { ($y + 1) * $stride - 1 }]]]
  }
  set channel [open $file wb]
  puts -nonewline $channel \x89PNG\r\n\x1a\n
  puts -nonewline $channel [png_chunk IHDR [binary format IIccccc $width $height 8 2 0 0 0]]
  if { $comment ne "" } {
    puts -nonewline $channel [png_chunk tEXt Comment\x00[encoding convertto iso8859-1 $comment]]
  }
  puts -nonewline $channel [png_chunk IDAT [zlib compress $raw]]
  puts -nonewline $channel [png_chunk IEND ""]
  close $channel
}
