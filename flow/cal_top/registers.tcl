source [file join [file dirname [info script]] geometry.tcl]
set geometry [cal_top_geometry]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Two groups of registers are fixed before the first placement, and placement
# builds the logic around them. The output register lines the notch edge, each
# flop in the row of its dout pin. The top's end of the lane buses, every flop
# that a lane output feeds, stands in the band between the bus strip and the
# SRAMs, so that the strip above the lanes keeps only wires, repeaters and the
# core clock trunk. Scan flops are in place by now.

# the flop at the end of a chain of inverters and buffers, upstream or downstream
proc chain_flop {net direction} {
  while {$net ne "NULL"} {
    set next ""
    foreach iterm [$net getITerms] {
      if {($direction eq "up" && [$iterm isOutputSignal]) || ($direction eq "down" && [$iterm isInputSignal])} {
        lappend next [$iterm getInst]
      }
    }
    if {[llength $next] != 1} {
      return ""
    }
    set inst [lindex $next 0]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    if {![regexp {^(INV|BUF)} [[$inst getMaster] getName]]} {
      return ""
    }
    set pin [expr {$direction eq "up" ? "A" : "Y"}]
    set net [[$inst findITerm $pin] getNet]
  }
  return ""
}

# rows that cross a box, with their left and right ends, site width and orientation
proc rows_in {block left right bottom top} {
  set rows {}
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box xMax] > $left && [$box xMin] < $right && [$box yMin] >= $bottom && [$box yMax] <= $top} {
      dict set rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth] [$row getOrient]]
    }
  }
  return $rows
}

# spans already taken in those rows: taps, endcaps and fixed flops
proc taken_in {block rows left} {
  set taken {}
  foreach inst [$block getInsts] {
    if {![$inst isPlaced] || [[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {[dict exists $rows [$box yMin]] && [$box xMax] > $left} {
      dict lappend taken [$box yMin] [list [$box xMin] [$box xMax]]
    }
  }
  return $taken
}

# Fixes a flop in the free place nearest the right end of the row nearest to y,
# on the row's sites, and returns the spans taken with it.
proc fix_flop {flop y rows taken left right} {
  set width [[$flop getMaster] getWidth]
  set order [lsort -integer -index 1 [lmap row [dict keys $rows] {list $row [expr {abs($row - $y)}]}]]
  foreach entry $order {
    set row [lindex $entry 0]
    lassign [dict get $rows $row] row_left row_right step orient
    set from [expr {max($left, $row_left)}]
    set x [expr {$row_left + ((min($right, $row_right) - $width - $row_left) / $step) * $step}]
    while {$x >= $from} {
      set clash ""
      foreach span [expr {[dict exists $taken $row] ? [dict get $taken $row] : {}}] {
        lassign $span low high
        if {$x < $high && $x + $width > $low} {
          set clash $low
          break
        }
      }
      if {$clash eq ""} {
        $flop setOrient $orient
        $flop setLocation $x $row
        $flop setPlacementStatus FIRM
        dict lappend taken $row [list $x [expr {$x + $width}]]
        return $taken
      }
      set x [expr {$row_left + (($clash - $width - $row_left) / $step) * $step}]
    }
  }
  error "cal_top: no room for [$flop getName]"
}

# output register, 10 um wide along the notch edge
set edge [expr {round([dict get $geometry leg_width] * $dbu)}]
set column [expr {$edge - round([dict get $geometry output_width] * $dbu)}]
set leg_bottom [expr {round([dict get $geometry bottom_height] * $dbu)}]
set leg_top [expr {round([dict get $geometry die_height] * $dbu)}]
set rows [rows_in $block $column $edge $leg_bottom $leg_top]
set taken [taken_in $block $rows $column]
set ports {}
foreach bterm [$block getBTerms] {
  if {[string match dout_* [$bterm getName]]} {
    lappend ports [$bterm getName]
  }
}
foreach name [lsort -dictionary $ports] {
  set bterm [$block findBTerm $name]
  set flop [chain_flop [$bterm getNet] up]
  if {$flop eq ""} {
    error "cal_top: no flop drives $name"
  }
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set taken [fix_flop $flop [expr {([$pin yMin] + [$pin yMax]) / 2}] $rows $taken $column $edge]
}
utl::info FLW 924 "[llength $ports] output flops fixed along the notch edge"

# lane bus registers, in the band below the lower SRAM row, lane 7 nearest the
# notch edge where its buses arrive
set sram_bottom $leg_top
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
    set sram_bottom [expr {min($sram_bottom, [[$inst getBBox] yMin])}]
  }
}
set band_left [expr {round([dict get $geometry apb_width] * $dbu)}]
set band_top [expr {$sram_bottom - round(2.0 * $dbu)}]
set rows [rows_in $block $band_left $column $leg_bottom $band_top]
set taken [taken_in $block $rows $band_left]
set lanes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "cal_lane"} {
    lappend lanes [$inst getName]
  }
}
set fixed 0
foreach name [lsort -dictionary -decreasing $lanes] {
  foreach iterm [[$block findInst $name] getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" || [llength [[$iterm getNet] getBTerms]]} continue
    set flop [chain_flop [$iterm getNet] down]
    if {$flop eq "" || [$flop getPlacementStatus] eq "FIRM"} continue
    set taken [fix_flop $flop $leg_bottom $rows $taken $band_left $column]
    incr fixed
  }
}
utl::info FLW 925 "$fixed lane bus flops fixed in the band below the SRAMs"
