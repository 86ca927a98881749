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
set units [$block getDbUnitsPerMicron]
set ::sram_clock_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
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

  # Each SRAM clock pin takes 25 fF. Two of them on one leaf slowed its
  # flops' clock edges to 71 ps at TT, so each pin gets a buffer of its own
  # beside it, fed from the leaf buffer's input, which stands in for the
  # leaf buffer's delay.
  set leaf_buffer ""
  foreach iterm [$nearest getITerms] {
    if {[$iterm isOutputSignal]} {
      set leaf_buffer [$iterm getInst]
    }
  }
  set source [[$leaf_buffer findITerm A] getNet]
  set label [string map {/ _} $name]
  set buffer [odb::dbInst_create $block $::sram_clock_master ${label}_clock_buffer]
  set output [odb::dbNet_create $block ${label}_clock]
  $output setSigType CLOCK
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $output
  [$buffer findITerm VDD] connect [$block findNet VDD]
  [$buffer findITerm VSS] connect [$block findNet VSS]
  $pin connect $output
  $buffer setLocation [expr {[$inst getOrient] in {MY R180} ? [$box xMax] + $units : [$box xMin] - 3 * $units}] $pin_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 953 "$name clocked by its own buffer from [$source getName], the input of [$nearest getName]'s buffer, [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um away"
}

