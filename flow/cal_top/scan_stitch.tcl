# Stitches the top's scan flops into chains by place. The top's pins are all
# fixed by the floorplan, so the flow skips the first global placement, and
# this script runs it to give the flops their places.
#
# SCAN_CHAINS lists each clock with its number of chains, in the order of the
# scan_in and scan_out bits from SCAN_FIRST_CHAIN. A clock is named by its
# port or by the clock gate that starts its branch, so that lms_clk, which
# comes from core_clk through its own gate, gets chains of its own. SDFH has
# only QN, so every chain inverts from one flop to the next.

if {![all_pins_placed]} {
  error "cal_top scan_stitch.tcl expects the pins placed by the floorplan"
}
global_placement -skip_io -density [place_density_with_lb_addon] \
  -pad_left $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT) -pad_right $::env(CELL_PAD_IN_SITES_GLOBAL_PLACEMENT)

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# the named gate or port that a clock pin hangs from
proc clock_key {net keys} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [$bterm getName]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[$driver getName] in $keys} {
      return [$driver getName]
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# A gate is named by the wrapper instance that holds its cell.
set named {}
foreach key [dict keys $::env(SCAN_CHAINS)] {
  set inst [$block findInst $key/u_cell]
  if {$inst ne "NULL"} {
    dict set named [$inst getName] $key
  }
}

# scan flops by clock, with their places
set by_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set key [clock_key [[$inst findITerm CLK] getNet] [dict keys $named]]
  if {[dict exists $named $key]} {
    set key [dict get $named $key]
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
  dict lappend by_clock $key [list $inst $x $y]
}

# One chain a vertical strip of equal count, each strip walked in rows of
# alternating direction from the top down. A chain must not end on a
# synchronizer's first stage, which would then drive scan_out too.
set chain $::env(SCAN_FIRST_CHAIN)
foreach {key count} $::env(SCAN_CHAINS) {
  if {![dict exists $by_clock $key]} {
    error "cal_top: no scan flop is clocked from $key"
  }
  set flops [lsort -real -index 1 [dict get $by_clock $key]]
  dict unset by_clock $key
  set total [llength $flops]

  for {set strip 0} {$strip < $count} {incr strip} {
    set members [lrange $flops [expr {$strip * $total / $count}] [expr {($strip + 1) * $total / $count - 1}]]
    set xs [lmap item $members {lindex $item 1}]
    set ys [lmap item $members {lindex $item 2}]
    set area [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + 1.0) \
      * ([tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] + 1.0)}]
    set row_height [expr {max(0.54, sqrt(2.0 * $area / [llength $members]))}]
    set top [tcl::mathfunc::max {*}$ys]
    set rows {}
    foreach item $members {
      dict lappend rows [expr {int(($top - [lindex $item 2]) / $row_height)}] $item
    }
    set order {}
    set rightward 1
    foreach row [lsort -integer [dict keys $rows]] {
      set line [lsort -real -index 1 [dict get $rows $row]]
      lappend order {*}[expr {$rightward ? $line : [lreverse $line]}]
      set rightward [expr {!$rightward}]
    }
    set order [lmap item $order {lindex $item 0}]
    set end [expr {[llength $order] - 1}]
    while {$end > 0 && [regexp {sync[^/]*/stage\[0\]} [[lindex $order $end] getName]]} {
      incr end -1
    }
    set order [concat [lreplace $order $end $end] [list [lindex $order $end]]]

    # scan_in to the first flop, each QN to the next SI
    set port [$block findBTerm "scan_in\[$chain\]"]
    set previous [$port getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_in\[$chain\]"]
      $port connect $previous
    }
    foreach inst $order {
      [$inst findITerm SI] connect $previous
      set output [$inst findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block "[$inst getName]_scan"]
        $output connect $previous
      }
    }

    # the last QN to scan_out, in place of the RTL's tie
    set port [$block findBTerm "scan_out\[$chain\]"]
    set tie [$port getNet]
    $port disconnect
    $port connect $previous
    if {$tie ne "NULL" && ![llength [$tie getBTerms]]} {
      set loads [lmap iterm [$tie getITerms] {expr {[$iterm isInputSignal] ? 1 : 0}}]
      if {1 ni $loads} {
        foreach iterm [$tie getITerms] {
          odb::dbInst_destroy [$iterm getInst]
        }
        odb::dbNet_destroy $tie
      }
    }
    utl::info FLW 922 "chain $chain on $key: [llength $order] flops"
    incr chain
  }
}

if {[dict size $by_clock]} {
  error "cal_top: scan flops on clocks without a chain: [dict keys $by_clock]"
}
