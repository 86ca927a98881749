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
# platform's rules, as sign-off extracts them). Port budgets count from the
# mean clock arrival, so the SDC is read after the SPEF.
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC_FILE)
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_state {stage} {
  puts "eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -format end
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

# transitions and capacitance
# The resizer judges a routed net by its own estimate of the wire, which
# falls short of the extraction on long and detoured nets, so its limits
# carry a margin.
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -verbose
report_state "after design repair"

# setup
# Pin swaps, buffer removal and cloning change nets between unchanged cells,
# whose wires the ECO would not find, so the repair only sizes and buffers.
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_buffer_removal -skip_gate_cloning -verbose
report_state "after setup repair"

# hold
# The delay cells are free for hold, as after the tree. Setup keeps its
# margin at the slow corner while hold is met at the fast one.
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_SETUP_MARGIN) \
  -max_passes $::env(ECO_HOLD_PASSES) -verbose
set_dont_use [get_lib_cells */HB*]
report_state "after hold repair"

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
puts "eco cells new or resized: [dict size $changed], nets changed: [dict size $nets]"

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
puts "eco wires destroyed: $destroyed"
global_route -end_incremental -infinite_cap -allow_congestion -verbose

# detailed route of the changes
# The database keeps the flow's guides of every net, from which the detailed
# router would route the whole top again. The nets that keep their wires
# lose their guides, so that it routes the changed nets alone.
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    $net clearGuides
  }
}
detailed_route -output_drc $::env(REPORTS_DIR)/6_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
