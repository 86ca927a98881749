# clock skew and hold ECO on the routed top, by swaps of masters that keep
# every wire: threshold swaps of clock buffers, then hold swaps of port
# buffers, then threshold swaps on the setup paths that the clock swaps
# leave short
# The routed top's extraction puts the lanes' core flops 64 ps (SS) and
# 76 ps (FF) after the top's registers in the mean, where the tree step,
# from its estimates, had padded the top's registers to the lanes. At FF
# this misses hold into lanes 0 and 1: scan_in[3] and scan_in[7] and the
# weight bus, whose launch follows the top's registers and whose capture
# follows the trunk. The trunk buffers and the delay chains at the tree's
# root carry no data, so swapping their flavour moves clock arrivals alone,
# and every footprint and wire stays as routed.
#
# CLOCK_ECO_SWAPS lists instance:flavour pairs. Each instance must hold the
# LVT master of its cell, or the stage stops. The list in the make target:
#  - SLVT on the trunk buffers from the root down to lanes 0 to 3
#    (core_trunk_0 to _7): lanes 0 to 3 come earlier, 17 ps at FF;
#  - RVT on the first buffer that feeds lanes 4 to 7 alone (core_trunk_8),
#    which gives them back part of what the shared stages took, and SLVT on
#    the branch buffer of lanes 4 and 5 (core_trunk_10). The weight bus into
#    lane 7 carries the top's least setup slack and wants lanes 4 to 7 late;
#    lanes 4 and 5 lie furthest along the trunk and want them early, since
#    their core flops are held to 600 ps at SS. On run I's routed top, RVT
#    on all four of core_trunk_8 to _11 put lanes 4 to 7 at 465 to 472 ps at
#    SS and their core flops at up to 606.6 ps; none put them at 429 to
#    434 ps and the weight bus at -8.7 ps in the flow's mode. Run O's list,
#    RVT on core_trunk_8 and _9, put lanes 4 and 5 at 465 ps and their core
#    flops at 603.9 and 600.6 ps in flat timing. On run O's routed top this
#    list puts lanes 4 to 7 at 449 to 450 ps in the flow's mode and every
#    lane's core flops at 586.8 ps or less in flat timing at SS, with setup
#    at +23.2 ps there (run O had +23.3 ps): the setup swaps below take the
#    weight bus back (100 cells swapped against run O's 88). Run O's list
#    with SLVT on core_trunk_10 added left lane 4 at 597.0 ps; RVT on
#    core_trunk_8 and _11 with SLVT on _10 left lanes 6 and 7 at 595.8 ps;
#  - RVT on two buffers of each delay chain, core_gated_clk's and lms_clk's,
#    which moves the top's registers and lms_clk alike, 4 ps later at FF.
# These were chosen by timing the routed top of a sign-off run at SS and FF
# with its extraction and the lanes' views, one step at a time: run D's
# top for the first and last, run I's and run O's for the second.

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_ODB)

# The routed database holds only the flavours that the flow used; SLVT's
# abstract comes from the platform's list, which ASAP7_USE_VT extends.
set block [ord::get_db_block]
set lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *_SL_1x_*.lef]
if {$lef eq ""} {
  utl::error FLW 980 "no SLVT cell abstract in ADDITIONAL_LEFS; the stage needs ASAP7_USE_VT with SLVT"
}
if {[[ord::get_db] findMaster BUFx16f_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $lef
}
source $::env(PLATFORM_DIR)/setRC.tcl
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC_FILE)
set_propagated_clock [all_clocks]

# clock pins whose arrivals the reports follow
set ::arrival_pins {u_lane0/core_clk u_lane3/core_clk u_lane4/core_clk u_lane7/core_clk {u_align/data_in[406]$_DFF_P_/CLK}}
proc report_state {stage} {
  puts "clock_eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  foreach pin $::arrival_pins {
    puts [format "clock arrival, latest corner: %s %.1f ps" $pin [get_property [get_pins $pin] arrival_max_rise]]
  }
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
}
report_state before

set swaps 0
foreach pair $::env(CLOCK_ECO_SWAPS) {
  if {![regexp {^([^:]+):(SL|R)$} $pair -> name flavour]} {
    utl::error FLW 981 "unparsed swap $pair"
  }
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "no instance $name in the routed top"
  }
  set master [$inst getMaster]
  if {![regsub {_ASAP7_75t_L$} [$master getName] "_ASAP7_75t_$flavour" twin_name]} {
    utl::error FLW 983 "$name is [$master getName], not an LVT cell"
  }
  set twin [[ord::get_db] findMaster $twin_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth]} {
    utl::error FLW 984 "no twin $twin_name of the same width for $name"
  }
  $inst swapMaster $twin
  incr swaps
}
utl::info FLW 985 "$swaps clock buffers swapped to another threshold flavour"
report_state "after the clock swaps"

# hold swaps on data paths
# Flat timing of the routed top at FF, after the clock swaps, misses hold by
# 12.0 ps on scan_in[3] into lane 0's scan flops, and meets scan_in[7] into
# lane 1 by 1.9 ps and scan_in[34] into u_align by 3.1 ps. The lanes'
# capture clock comes about 100 ps after the port's reference register, and
# the lanes' views read these pins 11 to 19 ps kinder than flat timing, so
# the top's own timing here meets them. Each of the three paths passes its
# port buffer, a BUFx2, and HB2xp67 has that cell's width and rails and the
# BUFx2's pin shapes at every point where the router reached these three,
# so the swap keeps every wire as routed. On scan_in[3], which drives lane
# 0's pin directly, the lane's limit of 60 ps of input transition at SS
# allows the LVT cell alone (59.6 ps; the RVT one gives 73.4 ps). With it,
# flat timing's worst hold at FF moves from -12.0 to +1.0 ps, with setup at
# SS unchanged (+6.3 ps); the RVT cell would give +6.5 ps.
#
# HOLD_ECO_SWAPS lists instance:master pairs. The stage stops unless both
# masters are buffers in the Liberty read, the new one has the old one's
# size, and every access point that the router used
# lies on a shape of the same pin and layer in the new master.
proc on_pin {mterm layer point} {
  lassign $point x y
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $layer} continue
      if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
        return 1
      }
    }
  }
  return 0
}
proc hold_swap {name master_name} {
  set block [ord::get_db_block]
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 963 "no instance $name in the routed top"
  }
  set master [$inst getMaster]
  set twin [[ord::get_db] findMaster $master_name]
  if {$twin eq "NULL" || [$twin getWidth] != [$master getWidth] || [$twin getHeight] != [$master getHeight]} {
    utl::error FLW 964 "no master $master_name of the size of [$master getName] for $name"
  }
  foreach cell [list [$master getName] $master_name] {
    set liberty [lindex [get_lib_cells -quiet */$cell] 0]
    if {$liberty eq "" || ![$liberty is_buffer]} {
      utl::error FLW 961 "$cell is not a buffer in the Liberty read, so $name can't be swapped for hold"
    }
  }
  foreach iterm [$inst getITerms] {
    set mterm [$iterm getMTerm]
    if {[$mterm getSigType] in {POWER GROUND}} continue
    set twin_mterm [$twin findMTerm [$mterm getName]]
    if {$twin_mterm eq "NULL"} {
      utl::error FLW 965 "$master_name has no pin [$mterm getName] for $name"
    }
    set points [$iterm getPrefAccessPoints]
    if {![llength $points] && [$iterm getNet] ne "NULL"} {
      utl::error FLW 966 "$name/[$mterm getName] has no access point of the router"
    }
    foreach point $points {
      if {![on_pin $twin_mterm [$point getLayer] [$point getPoint]]} {
        utl::error FLW 967 "$name/[$mterm getName]: the access point at [$point getPoint] is off the pin of $master_name"
      }
    }
  }
  utl::info FLW 968 "$name: [$master getName] to $master_name"
  $inst swapMaster $twin
  return [$master getName]
}

set hold_swaps 0
foreach pair [expr {[info exists ::env(HOLD_ECO_SWAPS)] ? $::env(HOLD_ECO_SWAPS) : {}}] {
  if {![regexp {^([^:]+):(\S+)$} $pair -> name master_name]} {
    utl::error FLW 962 "unparsed hold swap $pair"
  }
  hold_swap $name $master_name
  incr hold_swaps
}
utl::info FLW 969 "$hold_swaps data-path cells swapped for hold"
report_state "after the hold swaps"

# threshold swaps on the paths that the clock swaps leave short
# The clock swaps move the top's registers later and lanes 0 to 3 earlier,
# so the threshold ECO before them, which timed the tree as routed, can't
# see what they cost setup. On trial K's routed top they took lane 7's
# out_enable from -13.7 to -28.1 ps at SS, through a chain of LVT buffers
# that the threshold ECO could no longer swap; sign-off read -28.0 ps. Each
# path under ECO_SETUP_MARGIN at SS therefore gets its cells one flavour
# faster a pass (RVT to LVT, LVT to SLVT; threshold_swaps.tcl). A faster
# cell also takes hold slack from the paths through it: a swapped cell on a
# hold path under ECO_HOLD_FLOOR at FF goes back to its master before this
# step and is left alone in the next round, until a round puts none back.
source [file join [file dirname [info script]] threshold_swaps.tcl]
set arrivals [lmap pin $::arrival_pins {get_property [get_pins $pin] arrival_max_rise}]
set originals {}
set frozen {}
for {set round 1} {$round <= 3} {incr round} {
  dict for {name master} [setup_swaps $::env(ECO_SETUP_MARGIN) $::env(ECO_PASSES) sharper 998 $frozen] {
    if {![dict exists $originals $name]} {
      dict set originals $name $master
    }
  }
  lassign [path_cells min $::env(ECO_HOLD_FLOOR)] paths names
  set reverted 0
  foreach name $names {
    if {![dict exists $originals $name]} {
      continue
    }
    set inst [$block findInst $name]
    set master [dict get $originals $name]
    if {[$inst getMaster] ne $master} {
      $inst swapMaster $master
      incr reverted
    }
    dict set frozen $name 1
  }
  utl::info FLW 999 "hold guard round $round: $paths hold paths under $::env(ECO_HOLD_FLOOR) ps, $reverted cells put back"
  if {!$reverted} {
    break
  }
}
set setup_swaps 0
dict for {name master} $originals {
  if {[[$block findInst $name] getMaster] ne $master} {
    incr setup_swaps
  }
}
utl::info FLW 902 "$setup_swaps data-path cells swapped to a faster flavour for setup"

# hold swaps of port buffers
# The clock swaps can leave a hold path from an input port under the floor
# at FF: on run M's routed top, scan_in[34] into u_align/dout_data[463]
# missed by 0.1 ps, through its port buffer, a BUFx2, into a register whose
# clock comes 43 ps after the port's reference. A port buffer on such a
# path takes the hold buffer of its size and flavour (BUFx2 to HB2xp67),
# with the pin checks above, and goes back to its master if that puts a
# transition or a setup path at SS over its limit.
proc port_buffer {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {![regexp {^BUFx2_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
    return ""
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [llength [[$iterm getNet] getBTerms]]} {
      return HB2xp67_ASAP7_75t_$flavour
    }
  }
  return ""
}
set port_swaps 0
lassign [path_cells min $::env(ECO_HOLD_FLOOR)] paths names
foreach name $names {
  set twin_name [port_buffer $name]
  if {$twin_name eq ""} {
    continue
  }
  set slews [sta::max_slew_violation_count]
  set setup [sta::worst_slack_cmd max]
  set master_name [hold_swap $name $twin_name]
  if {[sta::max_slew_violation_count] > $slews || [sta::worst_slack_cmd max] < min($setup, 0)} {
    utl::info FLW 905 "$name back to $master_name: the hold buffer puts a transition or setup over its limit"
    [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster $master_name]
    continue
  }
  incr port_swaps
}
utl::info FLW 906 "$paths hold paths under $::env(ECO_HOLD_FLOOR) ps at FF, $port_swaps port buffers swapped to hold buffers"
# The swaps leave every clock cell alone, so the clock arrivals must stay.
foreach pin $::arrival_pins before $arrivals {
  set after [get_property [get_pins $pin] arrival_max_rise]
  if {abs($after - $before) > 0.5} {
    utl::error FLW 904 "the setup swaps moved the clock at $pin from [format %.1f $before] to [format %.1f $after] ps"
  }
}
report_state after
write_db $::env(RESULTS_DIR)/5_5_clock_eco.odb
