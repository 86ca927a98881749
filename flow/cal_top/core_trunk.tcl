set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set ::trunk_master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set ::delay_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
set core_gate [$block findInst u_clocks/u_core_gate/u_cell]
set lms_gate [$block findInst u_clocks/u_lms_gate/u_cell]

proc trunk_buffer {master name x y input} {
  set block [ord::get_db_block]
  set units [$block getDbUnitsPerMicron]
  set inst [odb::dbInst_create $block $master $name]
  set output [odb::dbNet_create $block ${name}_clk]
  $output setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation [expr {round($x * $units)}] [expr {round($y * $units)}]
  $inst setPlacementStatus PLACED
  return $output
}

# port net
# The tree builder balances the flops that feed the gates' enables against
# the registers behind the gates, which clocked them 300 ps after the gates
# and failed the gating check. The port and the gates are 8 um apart, so
# the tree's buffers are removed and its sinks hang on one buffer beside
# the port.
proc port_sinks {net buffers} {
  upvar $buffers found
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^(clkbuf|delaybuf|clkload)} [$inst getName]]} {
      lappend found $inst
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        lappend sinks {*}[port_sinks [$output getNet] found]
      }
    } else {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set port_net [[$block findBTerm core_clk] getNet]
set port_buffers {}
set sinks [port_sinks $port_net port_buffers]
set port_box [[lindex [[$block findBTerm core_clk] getBPins] 0] getBBox]
set clock_root [trunk_buffer $::trunk_master core_clock_root [expr {[$port_box xMax] / double($units)}] [expr {[$port_box yMin] / double($units)}] $port_net]
foreach iterm $sinks {
  $iterm disconnect
  $iterm connect $clock_root
}
foreach inst $port_buffers {
  set output [[$inst findITerm Y] getNet]
  odb::dbInst_destroy $inst
  if {$output ne "NULL" && $output ne $port_net} {
    odb::dbNet_destroy $output
  }
}
utl::info FLW 955 "[llength $sinks] sinks on the port's net, [llength $port_buffers] buffers removed"

proc pin_x {pin} {
  set box [$pin getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2.0 / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# A branch drives the two halves of its pins from their centres. A span
# longer than trunk_span gets repeaters at equal steps, the same on both
# sides, so that every pin sees the same buffers and the same wire.
set ::trunk_span 120.0
set ::trunk_y 87.5
set ::trunk_count 0
proc trunk_leg {from_x to_x net} {
  set steps [expr {int(ceil(abs($to_x - $from_x) / $::trunk_span))}]
  for {set step 1} {$step <= $steps} {incr step} {
    set x [expr {$from_x + ($to_x - $from_x) * $step / $steps}]
    set net [trunk_buffer $::trunk_master core_trunk_[incr ::trunk_count] $x $::trunk_y $net]
  }
  return $net
}

proc trunk_branch {pins x net} {
  if {[llength $pins] == 1} {
    [lindex $pins 0] connect $net
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach part [list [lrange $pins 0 [expr {$half - 1}]] [lrange $pins $half end]] {
    set centre [expr {([pin_x [lindex $part 0]] + [pin_x [lindex $part end]]) / 2}]
    if {[llength $part] == 1} {
      trunk_branch $part $centre $net
    } else {
      trunk_branch $part $centre [trunk_leg $x $centre $net]
    }
  }
}

# trunk
set lane_pins {}
foreach name $::lane_clocks {
  lappend lane_pins [[$block findInst $name] findITerm core_clk]
}
set lane_pins [lsort -command {apply {{a b} {expr {[pin_x $a] < [pin_x $b] ? -1 : 1}}}} $lane_pins]
set core_root [[$core_gate findITerm GCLK] getNet]
lassign [$core_gate getLocation] gate_x gate_y
set gate_x [expr {$gate_x / double($units)}]
set middle [expr {([pin_x [lindex $lane_pins 0]] + [pin_x [lindex $lane_pins end]]) / 2}]
set trunk_root [trunk_buffer $::trunk_master core_trunk_0 $gate_x $::trunk_y $core_root]
trunk_branch $lane_pins $middle [trunk_leg $gate_x $middle $trunk_root]
# The trunk takes double spacing from M4 to M7, as the tree's root nets do,
# and five times the minimum width on M6 and M7, the first wide width of the
# layers' width table. The deck forbids even multiples there (M6.W.3,
# M7.W.3), and double width on M4 and M5 left Rect Only violations at the
# trunk's vias.
create_ndr -name core_trunk -spacing {M4:M7 *2} -width {M6:M7 *5}
foreach net [$block getNets] {
  if {[string match core_trunk_*_clk [$net getName]]} {
    assign_ndr -ndr core_trunk -net [$net getName]
  }
}
utl::info FLW 956 "core trunk of [expr {$::trunk_count + 1}] buffers to [llength $lane_pins] lane pins"

# sinks and arrivals
proc clock_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[regexp {^(BUF|INV|CKINV|HB)} [$master getName]]} {
      set output [[[$iterm getInst] findITerm Y] getNet]
      if {$output ne "NULL" && ![string match core_trunk* [[$iterm getInst] getName]]} {
        lappend sinks {*}[clock_sinks $output]
      }
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
      lappend sinks $iterm
    }
  }
  return $sinks
}

set ::sta_pins {}
foreach pin [sta::all_registers -clock_pins] {
  dict set ::sta_pins [sta::sta_to_db_pin $pin] $pin
}
foreach pin $lane_pins {
  dict set ::sta_pins $pin [get_pins [[$pin getInst] getName]/core_clk]
}

proc arrival {iterm} {
  return [get_property [dict get $::sta_pins $iterm] arrival_max_rise]
}

proc spread {iterms} {
  set times [lmap iterm $iterms {arrival $iterm}]
  set sorted [lsort -real $times]
  list [lindex $sorted 0] [expr {[tcl::mathop::+ {*}$times] / [llength $times]}] [lindex $sorted end]
}

# Delay buffers go in at the root of a register tree, ahead of all its
# loads but the trunk, so that its registers move as one. Each round is
# legalized before it is measured, since spreading the stacked buffers
# added 12 ps, and each round falls short of the target, since the later
# buffers of a chain add more than the first.
set ::delay_count 0
proc delay_root {root} {
  set block [ord::get_db_block]
  lassign [[net_driver_inst $root] getLocation] x y
  set inst [odb::dbInst_create $block $::delay_master core_delay_[incr ::delay_count]]
  set output [odb::dbNet_create $block core_delay_[set ::delay_count]_clk]
  $output setSigType CLOCK
  foreach iterm [$root getITerms] {
    if {[$iterm isOutputSignal] || [string match core_trunk* [[$iterm getInst] getName]]} continue
    $iterm disconnect
    $iterm connect $output
  }
  [$inst findITerm A] connect $root
  [$inst findITerm Y] connect $output
  [$inst findITerm VDD] connect [$block findNet VDD]
  [$inst findITerm VSS] connect [$block findNet VSS]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

proc net_driver_inst {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

set lms_root [[$lms_gate findITerm GCLK] getNet]
set ::lane_pins $lane_pins
set ::core_sinks [clock_sinks $core_root]
set ::lms_sinks [clock_sinks $lms_root]
set_propagated_clock [all_clocks]
estimate_parasitics -placement

proc report_arrivals {label} {
  foreach {name pins} [list lane_pins $::lane_pins core $::core_sinks lms $::lms_sinks] {
    utl::info FLW 957 [format "%s: %s %d pins, arrival %.1f %.1f %.1f" $label $name [llength $pins] {*}[spread $pins]]
  }
}
report_arrivals "trunk built"

# The top registers of both gated trees are padded to the late arrival at
# the lanes' core flops: the late arrival at the lane pins and the lane's
# late clock tree path (max_clock_tree_path of its slow view, in ps).
set view [lsearch -inline -glob $::env(ADDITIONAL_LIBS) *cal_lane_slow*.lib]
set stream [open $view]
set text [read $stream]
close $stream
if {![regexp {pin\("core_clk"\).*?max_clock_tree_path;\s*cell_rise\(scalar\)\s*\{\s*values\("([0-9.]+)"\)} $text -> lane_insertion]} {
  utl::error FLW 960 "no max_clock_tree_path on core_clk in $view"
}
utl::info FLW 978 "lane core flops [format %.1f $lane_insertion] ps after the lane pin"
# The placement estimate knows no wire width, and the trunk's width takes
# most of its wire delay away. From here to the end of the tree step, the
# clock nets are therefore estimated on M6 and M7 at a fifth of their
# resistance. The register trees' nets are short, and moved by a few ps.
proc layer_rc {name} {
  set layer [[ord::get_db_tech] findLayer $name]
  set scene [lindex [sta::scenes] 0]
  set length [sta::distance_ui_sta 1.0]
  list [expr {[sta::resistance_sta_ui [est::layer_resistance $layer $scene]] * $length}] \
    [expr {[sta::capacitance_sta_ui [est::layer_capacitance $layer $scene]] * $length}]
}
lassign [layer_rc M6] m6_resistance m6_capacitance
lassign [layer_rc M7] m7_resistance m7_capacitance
set_wire_rc -clock -h_resistance [expr {$m6_resistance / 5}] -h_capacitance $m6_capacitance \
  -v_resistance [expr {$m7_resistance / 5}] -v_capacitance $m7_capacitance
estimate_parasitics -placement
set lane_mean [lindex [spread $lane_pins] 1]
report_arrivals "trunk width"
set target [expr {max($lane_mean + $lane_insertion, [lindex [spread $::lms_sinks] 1])}]
foreach {root sinks} [list $core_root $::core_sinks $lms_root $::lms_sinks] {
  set mean [lindex [spread $sinks] 1]
  set step 0
  while {$mean + $step / 2 < $target} {
    set count [expr {$step > 0 ? max(1, int(0.85 * ($target - $mean) / $step)) : 1}]
    for {set i 0} {$i < $count} {incr i} {
      delay_root $root
    }
    detailed_placement
    estimate_parasitics -placement
    set after [lindex [spread $sinks] 1]
    set step [expr {($after - $mean) / $count}]
    set mean $after
    utl::info FLW 959 [format "%d delay buffers at %s, registers at %.1f against %.1f" $count [$root getName] $mean $target]
    if {$step <= 0} {
      utl::error FLW 958 "a delay buffer at [$root getName] moved its registers by [format %.1f $step]"
    }
  }
}
report_arrivals "registers padded"

detailed_placement
estimate_parasitics -placement
report_arrivals "legalized"
