# SRAM clock pins onto the register tree
proc register_leaves {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[register_leaves $output]
      }
    } elseif {[$master isSequential] && ![$master isBlock]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

set block [ord::get_db_block]
foreach entry $::sram_clocks {
  lassign $entry name root
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  set box [$pin getBBox]
  set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]

  set nearest ""
  set best 1e12
  foreach leaf [register_leaves [$block findNet $root]] {
    foreach iterm [$leaf getITerms] {
      if {![$iterm isOutputSignal]} continue
      lassign [[$iterm getInst] getLocation] x y
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$distance < $best} {
        set best $distance
        set nearest $leaf
      }
    }
  }
  if {$nearest eq ""} {
    utl::error FLW 952 "no register leaf of $root for $name"
  }
  $pin connect $nearest
  utl::info FLW 953 "$name clocked from [$nearest getName], [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um away"
}

