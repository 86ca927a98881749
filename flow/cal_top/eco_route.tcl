# Detailed route of the ECO's changes
# Every net keeps its guides. With the guides of the unchanged nets cleared,
# the router ripped up unchanged nets beside the changes, the clock nets
# among them, and could not route them again without guides: 40 violations
# were left after five passes, and the sixth took 28 GB. Should violations
# remain, each round destroys the wires of the signal nets in the router's
# report and routes the design in detail again, until the report is empty
# or the rounds run out.

read_db $::env(ECO_ROUTE_ODB)
set block [ord::get_db_block]

proc report_nets {report} {
  global block
  set file [open $report]
  set text [read $file]
  close $file
  set nets {}
  foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
    foreach source $sources {
      if {![regexp {^net:(.+)$} $source -> name]} {
        continue
      }
      set name [string map {\\ {}} $name]
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        utl::error FLW 950 "eco route: net $name of $report not found"
      }
      if {![$net isSpecial]} {
        dict set nets $name 1
      }
    }
  }
  return [dict keys $nets]
}

proc violations {report} {
  set file [open $report]
  set count [regexp -all -line {^violation type:} [read $file]]
  close $file
  return $count
}

set report $::env(REPORTS_DIR)/6_eco_drc.rpt
detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/6_eco_maze.log \
  -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1 -drc_report_iter_step 5
for {set round 1} {$round <= $::env(ECO_ROUTE_ROUNDS)} {incr round} {
  set count [violations $report]
  set nets [report_nets $report]
  utl::info FLW 986 "eco route round $round: $count violations on [llength $nets] signal nets"
  if {!$count} {
    break
  }
  if {![llength $nets]} {
    utl::error FLW 987 "eco route: $count violations and no signal net to route again"
  }

  # Every net keeps its guides, the core trunk's planned ones among them, so
  # the nets are routed again in their guides after their wires are gone.
  foreach name $nets {
    set net [$block findNet $name]
    if {![llength [$net getGuides]]} {
      utl::error FLW 989 "eco route: $name has no guides"
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  set report $::env(REPORTS_DIR)/6_eco_route_drc_$round.rpt
  detailed_route -output_drc $report -output_maze $::env(RESULTS_DIR)/6_eco_route_maze.log \
    -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1
}
set count [violations $report]
if {$count} {
  utl::warn FLW 988 "eco route: $count violations left after $::env(ECO_ROUTE_ROUNDS) rounds ($report)"
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
write_db $::env(RESULTS_DIR)/6_1_fill.odb
