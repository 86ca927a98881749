# Draws PICTURE_ODB into PICTURE as a palette PNG: the outline, the macros, and each
# standard cell in the colour of its top-level unit. It needs no display.

proc png_chunk {type data} {
  set body [string cat $type $data]
  return [string cat [binary format I [string length $data]] $body [binary format I [zlib crc32 $body]]]
}

proc draw_picture {file width} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set scale [expr {double([$die dx]) / $width}]
  set height [expr {int(ceil([$die dy] / $scale))}]

  # colours: outside, die, lane, sram, cell of no unit, tap and endcap, then one per unit
  set palette {{60 60 60} {255 255 255} {185 185 185} {70 90 150} {120 120 120} {225 225 225}}
  set units {u_clocks u_merge u_engine u_writeback u_align u_apb u_sram}
  lappend palette {0 0 0} {230 120 0} {0 150 60} {0 160 200} {210 30 30} {150 50 170} {120 80 40}

  # die outline, row by row from the polygon's vertical edges
  set rows [lrepeat $height [lrepeat $width 0]]
  set points [odb::Polygon_getPoints [$block getDieAreaPolygon]]
  set edges {}
  set count [$points size]
  for {set i 0} {$i < $count} {incr i} {
    set a [$points get $i]
    set b [$points get [expr {($i + 1) % $count}]]
    if {[$a getX] == [$b getX]} {
      lappend edges [list [$a getX] [expr {min([$a getY], [$b getY])}] [expr {max([$a getY], [$b getY])}]]
    }
  }
  for {set y 0} {$y < $height} {incr y} {
    set world [expr {[$die yMax] - ($y + 0.5) * $scale}]
    set crossings {}
    foreach edge $edges {
      lassign $edge x low high
      if {$world >= $low && $world < $high} {
        lappend crossings $x
      }
    }
    foreach {left right} [lsort -integer $crossings] {
      set from [expr {int(($left - [$die xMin]) / $scale)}]
      set to [expr {min($width - 1, int(($right - [$die xMin]) / $scale))}]
      for {set x $from} {$x <= $to} {incr x} {
        lset rows $y $x 1
      }
    }
  }

  # instances, macros first so that cells stay visible beside them
  set cells {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      set colour [expr {[$master getName] eq "cal_lane" ? 2 : 3}]
      set cells [linsert $cells 0 [list $inst $colour]]
    } elseif {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
      lappend cells [list $inst 5]
    } else {
      set unit [lsearch -exact $units [lindex [split [$inst getName] "/."] 0]]
      lappend cells [list $inst [expr {$unit < 0 ? 4 : 6 + $unit}]]
    }
  }
  foreach entry $cells {
    lassign $entry inst colour
    set box [$inst getBBox]
    set x0 [expr {max(0, int(([$box xMin] - [$die xMin]) / $scale))}]
    set x1 [expr {min($width - 1, int(([$box xMax] - [$die xMin]) / $scale))}]
    set y0 [expr {max(0, int(([$die yMax] - [$box yMax]) / $scale))}]
    set y1 [expr {min($height - 1, int(([$die yMax] - [$box yMin]) / $scale))}]
    for {set y $y0} {$y <= $y1} {incr y} {
      for {set x $x0} {$x <= $x1} {incr x} {
        lset rows $y $x $colour
      }
    }
  }

  # png with a palette, one filter byte per row
  set raw ""
  foreach row $rows {
    append raw [binary format cc* 0 $row]
  }
  set colours ""
  foreach rgb $palette {
    append colours [binary format ccc {*}$rgb]
  }
  set out [open $file wb]
  puts -nonewline $out [binary format H* 89504e470d0a1a0a]
  puts -nonewline $out [png_chunk IHDR [binary format IIccccc $width $height 8 3 0 0 0]]
  puts -nonewline $out [png_chunk PLTE $colours]
  puts -nonewline $out [png_chunk IDAT [zlib compress $raw 9]]
  puts -nonewline $out [png_chunk IEND ""]
  close $out
}

if {[info exists ::env(PICTURE_ODB)]} { read_db $::env(PICTURE_ODB) }
draw_picture $::env(PICTURE) 1800
