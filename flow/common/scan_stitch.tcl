# Stitches the scan flops into chains after the first global placement.
# SCAN_CHAINS lists each clock port with its number of chains, in the order
# of the scan_in and scan_out bits (lane: lane_clk 3 core_clk 1). A clock's
# flops are cut into vertical strips of equal count, one chain a strip, and
# each chain runs down the left half of its strip and up the right half, so
# that both its ends face the top edge. SDFH has only QN, so every chain
# inverts from one flop to the next.
#
# With SCAN_ORDER=gate a clock's flops are taken one clock gate group at a
# time instead, each group in the band order above and the groups by their
# centres, so that chain neighbours share a gate except where a chain passes
# from one group to the next. The chains keep their strips' share of flops.
# No lock-up latch is put at those changes: after the tree each of them
# meets hold with at most one delay cell, and shift runs at 10 ns.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

source [file join [file dirname [info script]] clock_root.tcl]

# {inst x y} items in horizontal bands, taken left to right and right to left
# in turn, from the top band down or from the bottom band up
proc bands {items down} {
  if {![llength $items]} {
    return {}
  }
  set ys [lmap item $items {lindex $item 2}]
  set xs [lmap item $items {lindex $item 1}]
  set top [tcl::mathfunc::max {*}$ys]
  set bottom [tcl::mathfunc::min {*}$ys]
  set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) * ($top - $bottom + 1.0)}]
  set height [expr {max(0.54, sqrt(2.0 * $area / [llength $items]))}]
  set rows {}
  foreach item $items {
    set y [lindex $item 2]
    set band [expr {int(($down ? $top - $y : $y - $bottom) / $height)}]
    dict lappend rows $band $item
  }
  set order {}
  set rightward 1
  foreach band [lsort -integer [dict keys $rows]] {
    set row [lsort -real -index 1 [dict get $rows $band]]
    if {!$rightward} {
      set row [lreverse $row]
    }
    lappend order {*}$row
    set rightward [expr {!$rightward}]
  }
  return $order
}

# the clock gate nearest to a clock pin's net, empty for an ungated flop
proc clock_gate {net} {
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return [$driver getName]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# mean x and y of {inst x y} items
proc centre {items} {
  set n [llength $items]
  set x [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 1}]] / $n}]
  set y [expr {[tcl::mathop::+ 0.0 {*}[lmap item $items {lindex $item 2}]] / $n}]
  return [list $x $y]
}

# A chain's flops by gate group, the groups down its left half and up its
# right half. members are in group order, each group's flops by x.
proc gate_order {members groups} {
  set pieces {}
  set piece {}
  set key ""
  foreach item $members {
    set next [dict get $groups [lindex $item 0]]
    if {[llength $piece] && $next ne $key} {
      lappend pieces $piece
      set piece {}
    }
    set key $next
    lappend piece $item
  }
  lappend pieces $piece

  set middle [expr {[llength $members] / 2.0}]
  set start 0
  set left {}
  set right {}
  foreach piece $pieces {
    lassign [centre $piece] x y
    if {$start + [llength $piece] / 2.0 < $middle} {
      lappend left [list $y $piece]
    } else {
      lappend right [list $y $piece]
    }
    incr start [llength $piece]
  }
  # each group entered at the corner nearest to the last flop
  set order {}
  foreach entry [concat [lsort -real -decreasing -index 0 $left] [lsort -real -index 0 $right]] {
    set piece [lindex $entry 1]
    if {![llength $order]} {
      lappend order {*}[bands $piece 1]
      continue
    }
    lassign [lrange [lindex $order end] 1 2] x y
    set best ""
    foreach down {1 0} {
      set run [bands $piece $down]
      foreach candidate [list $run [lreverse $run]] {
        lassign [lrange [lindex $candidate 0] 1 2] u v
        set distance [expr {abs($u - $x) + abs($v - $y)}]
        if {$best eq "" || $distance < $best} {
          set best $distance
          set chosen $candidate
        }
      }
    }
    lappend order {*}$chosen
  }
  return $order
}

# first stage of a two-flop synchronizer (cal_sync's register is stage)
proc sync_first_stage {inst} {
  return [regexp {sync[^/]*/stage\[0\]} [$inst getName]]
}

# scan flops by clock
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set root [clock_root [[$inst findITerm CLK] getNet]]
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend by_clock $root [list $inst $x $y]
}

if {![info exists ::env(SCAN_ORDER)] || $::env(SCAN_ORDER) eq ""} {
  set scan_order position
} else {
  set scan_order $::env(SCAN_ORDER)
}
if {$scan_order ni {position gate}} {
  utl::error FLW 914 "SCAN_ORDER is position or gate, not $scan_order"
}

set chain 0
foreach {clock count} $::env(SCAN_CHAINS) {
  if {![dict exists $by_clock $clock]} {
    utl::error FLW 911 "no scan flop is clocked from $clock"
  }
  set flops [lsort -real -index 1 [dict get $by_clock $clock]]
  dict unset by_clock $clock
  set total [llength $flops]

  # groups by the x of their centres, each group's flops by x
  if {$scan_order eq "gate"} {
    set groups {}
    set members {}
    foreach item $flops {
      set gate [clock_gate [[[lindex $item 0] findITerm CLK] getNet]]
      dict set groups [lindex $item 0] $gate
      dict lappend members $gate $item
    }
    set centres [lmap gate [dict keys $members] {list $gate [lindex [centre [dict get $members $gate]] 0]}]
    set flops {}
    foreach entry [lsort -real -index 1 $centres] {
      lappend flops {*}[dict get $members [lindex $entry 0]]
    }
  }

  for {set strip 0} {$strip < $count} {incr strip} {
    set first [expr {$strip * $total / $count}]
    set last [expr {($strip + 1) * $total / $count - 1}]
    set members [lrange $flops $first $last]

    # down the left half, up the right half
    if {$scan_order eq "gate"} {
      set order [gate_order $members $groups]
    } else {
      set middle [expr {[llength $members] / 2}]
      set order [concat [bands [lrange $members 0 [expr {$middle - 1}]] 1] [bands [lrange $members $middle end] 0]]
    }
    set order [lmap item $order {lindex $item 0}]

    # The chain must not end on a synchronizer's first stage, which would
    # then drive scan_out as well as its second stage.
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [sync_first_stage [lindex $order $end]]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # scan_in to the first flop
    set port [$block findBTerm "scan_in\[$chain\]"]
    set net [$port getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $net
    }
    set previous $net

    # each flop's QN to the next one's SI
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the last QN to scan_out, whose RTL tie is removed
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie_net [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie_net ne "NULL" && ![llength [$tie_net getBTerms]]} {
      set loads 0
      foreach iterm [$tie_net getITerms] {
        if {[$iterm isInputSignal]} {
          incr loads
        }
      }
      if {$loads == 0} {
        foreach iterm [$tie_net getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie_net
      }
    }

    if {$scan_order eq "gate"} {
      set changes 0
      foreach a [lrange $order 0 end-1] b [lrange $order 1 end] {
        if {[dict get $groups $a] ne [dict get $groups $b]} {
          incr changes
        }
      }
      utl::info FLW 915 "chain $chain on $clock: [llength $order] flops, $changes changes of gate group"
    } else {
      utl::info FLW 912 "chain $chain on $clock: [llength $order] flops"
    }
    incr chain
  }
}

if {[dict size $by_clock]} {
  utl::error FLW 913 "scan flops on clocks without a chain: [dict keys $by_clock]"
}
