# flops on the raw lane clock
# The four divider-enable and divider-reset flops sit ahead of the clock
# gates, next to the clock port. The tree builder balances them against the
# gated branches with a chain of delay buffers, sized on its own estimate,
# which put them 24 ps after the gated registers' mean at SS. The chain is
# all cell delay and lost 8 ps in routing, while the wired branches came
# 28 ps earlier, so these flops were the lane's latest registers. Buffers
# are taken off the chain until the flops sit at the gated registers' mean.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc clock_arrival {pin} {
  set vertex [lindex [[sta::find_pin $pin] vertices] 0]
  set arrival 0
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set arrival [expr {max($arrival, [[$paths next] arrival])}]
  }
  $paths finish
  return $arrival
}

source $::env(COMMON_FLOW)/clock_root.tcl
set_propagated_clock [get_clocks lane_clk]
estimate_parasitics -placement
sta::worst_slack_cmd max

set raw_flops {}
set gated_times {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  set clock_pin [$inst findITerm CLK]
  if {![$master isSequential] || [string match ICG* [$master getName]] || $clock_pin eq "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [clock_root $net] ne "lane_clk"} {
    continue
  }
  set gated 0
  while {[set driver [driver_of $net]] ne ""} {
    if {[string match ICG* [[$driver getMaster] getName]]} {
      set gated 1
      break
    }
    set net [[$driver findITerm A] getNet]
  }
  if {$gated} {
    lappend gated_times [clock_arrival [$inst getName]/CLK]
  } else {
    lappend raw_flops $inst
  }
}

# the delay buffers that serve these flops alone, from the flops up
set chain {}
set net [[[lindex $raw_flops 0] findITerm CLK] getNet]
while {[set driver [driver_of $net]] ne ""} {
  if {[string match delaybuf_* [$driver getName]] && [llength [$net getITerms]] == 2} {
    lappend chain $driver
  }
  set net [[$driver findITerm A] getNet]
}

set mean [expr {[tcl::mathop::+ {*}$gated_times] / [llength $gated_times]}]
set latest [tcl::mathfunc::max {*}[lmap inst $raw_flops {clock_arrival [$inst getName]/CLK}]]
set removed 0
if {[llength $chain]} {
  set step [expr {[clock_arrival [[lindex $chain 0] getName]/Y] - [clock_arrival [[lindex $chain 0] getName]/A]}]
  set removed [expr {min([llength $chain], max(0, int(round(($latest - $mean) / $step))))}]
}
utl::info FLW 934 [format "%d flops on the raw lane clock at %.1f ps, gated registers' mean %.1f ps, %d of %d delay buffers removed" \
  [llength $raw_flops] [expr {$latest * 1e12}] [expr {$mean * 1e12}] $removed [llength $chain]]
if {$removed} {
  remove_buffers [lmap inst [lrange $chain 0 [expr {$removed - 1}]] {$inst getName}]
}

source $::env(COMMON_FLOW)/post_cts.tcl
