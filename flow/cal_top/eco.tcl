# ECO on the routed top: port buffers, transitions, setup and hold, and the
# global route of the changed nets. eco_route.tcl routes them in detail.

# libraries and database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and constraints
# The routed nets keep the flow's extraction of the source database (the
# platform's rules, as sign-off extracts them), read for each corner, since
# a SPEF read once left hold at the fast corner off sign-off's. Port budgets
# count from the mean clock arrival, so the SDC is read after the SPEF.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_state {stage} {
  puts "eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 10 -format end
  report_checks -path_delay min -group_path_count 10 -format end
  report_check_types -max_slew -max_capacitance -violators -format end
}
report_state before

# placement and connections before the repairs
set block [ord::get_db_block]
remove_fillers
set cells {}
foreach inst [$block getInsts] {
  dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getPlacementStatus]]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set routed {}
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    dict set routed [$net getName] [net_pins $net]
  }
}

# The session has no global routes of the routed nets, on which the
# resizer's moves stop (RSZ-0074, GRT-0703). The nets that the repairs
# change are therefore estimated from placement, while the others keep their
# extraction, and the global router starts after the repairs.
est::set_parasitics_src placement

# port buffers
# The scan_enable gates that scan_outputs.tcl puts after each chain drive
# their scan_out port straight. Each such output gets a buffer beside its
# port, as every other port has.
proc is_buffer {master} {
  return [regexp {^BUF} [$master getName]]
}
set port_buffers 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} {
    continue
  }
  set net [$bterm getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [is_buffer [[$driver getInst] getMaster]]} {
    continue
  }
  set box [$bterm getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - 2000)}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - 2000)}]
  set dbu [$block getDbUnitsPerMicron]
  set name eco_port_[string map {[ _ ] {}} [$bterm getName]]
  insert_buffer -buffer_cell $::env(ECO_PORT_BUFFER) -net [$net getName] \
    -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
    -buffer_name $name -net_name $name
  incr port_buffers
}
utl::info FLW 942 "eco: $port_buffers output ports buffered"

# transitions and capacitance
# The resizer judges a routed net by its own estimate of the wire, which
# falls short of the extraction on long and detoured nets, so its limits
# carry a margin.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
report_state "after design repair"

# setup
# Pin swaps, buffer removal and cloning change nets between unchanged cells,
# whose wires the ECO would not find, so the repair only sizes and buffers.
# The margin covers the lanes' views, which read paths out of the lanes
# faster than flat timing does.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
report_state "after setup repair"

# hold
# The lanes' views read hold at their inputs up to 25 ps kinder than flat
# timing of the same paths, so the lanes' clock pins carry that much more
# hold uncertainty in this session. A pin's uncertainty replaces its clock's,
# so the pins repeat the clocks' setup uncertainty of the flow mode. The
# delay cells are free for hold, as after the tree. Setup keeps its margin at
# the slow corner.
set lane_clock_pins [get_pins {u_lane*/core_clk u_lane*/lane_clk}]
set_clock_uncertainty -setup 30 $lane_clock_pins
set_clock_uncertainty -hold [expr {10 + $::env(ECO_LANE_HOLD_MARGIN)}] $lane_clock_pins
report_state "lane hold margin"
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_passes $::env(ECO_HOLD_PASSES) -verbose
set_dont_use [get_lib_cells */HB*]
report_state "after hold repair"
unset_clock_uncertainty -setup -hold $lane_clock_pins
report_state "after hold repair, constraints alone"

# changed cells and nets
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $cells $name] || [lindex [dict get $cells $name] 0] ne [[$inst getMaster] getName]} {
    dict set changed $name 1
  }
}
set nets {}
foreach net [$block getNets] {
  set name [$net getName]
  if {[dict exists $routed $name] && [dict get $routed $name] ne [net_pins $net]} {
    dict set nets $name 1
  }
  foreach iterm [$net getITerms] {
    if {[dict exists $changed [[$iterm getInst] getName]]} {
      dict set nets $name 1
      break
    }
  }
}
utl::info FLW 943 "eco: [dict size $changed] cells new or resized, [dict size $nets] nets changed"
if {[info exists ::env(ECO_REPAIR_ONLY)] && $::env(ECO_REPAIR_ONLY)} {
  utl::info FLW 944 "eco: repairs only, nothing written"
  return
}

# global route of the changes
# The router counts the routed wires as used tracks, and with them it spent
# over half an hour in maze passes on the changed nets alone. The changes are
# therefore routed without capacity limits, and the detailed router settles
# the congestion.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -start_incremental -infinite_cap

# The incremental router takes the nets of the cells that move, so each
# changed cell, and the driver of each changed net, moves by one unit and back.
set nudged $changed
dict for {name value} $nets {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[$iterm isOutputSignal]} {
      dict set nudged [[$iterm getInst] getName] 1
    }
  }
}
dict for {name value} $nudged {
  set inst [$block findInst $name]
  if {[$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  lassign [$inst getLocation] x y
  $inst setLocation [expr {$x + 1}] $y
  $inst setLocation $x $y
}

# legal placement
# Only new and resized cells move, so that the routed cells keep their wires.
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement {*}[expr {[info exists ::env(DETAIL_PLACEMENT_ARGS)] ? $::env(DETAIL_PLACEMENT_ARGS) : {}}]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $cells $name] && ![dict exists $changed $name]} {
    $inst setPlacementStatus [lindex [dict get $cells $name] 1]
  }
}
check_placement -verbose

# wires of changed nets
set destroyed 0
dict for {name value} $nets {
  set wire [[$block findNet $name] getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr destroyed
  }
}
utl::info FLW 945 "eco: $destroyed wires destroyed"
global_route -end_incremental -infinite_cap -allow_congestion -verbose

# The incremental router routes only nets that it had routed before, so a
# net that the repairs made, between cells that legalization did not move,
# keeps neither wire nor guide. eco_guides.tcl gives those nets guides.
set bare 0
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && ![llength [$net getGuides]]
      && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
    incr bare
  }
}
utl::info FLW 946 "eco: $bare nets have neither wire nor guide"
write_db $::env(RESULTS_DIR)/5_3_eco_grt.odb
