# Route ECO on the routed top: wiring of listed nets redrawn by hand
# The detailed router can leave a spacing error that its own report does not
# count. Run P's top had one (runs/clean_signoff.rst, "Run P"). net12454 runs
# on M4 at y 89.868 um and dips to M2 under the VSS and VDD stripes at
# x 321.24 to 321.55 um. Its via back up to M4 at x 321.633 stood with a
# corner 32 nm by 24 nm from net12035's via landing; the router's patch for
# that stretched the landing to x 321.543, 7 nm below and 9 nm inside the
# VDD via stack's M4 landing, an end-of-line and spacing error that the
# router's last report did not hold. The router's checker, run afterwards,
# finds it (drt::check_drc), but over the whole die it also reports several
# hundred markers on one net or two that move with its tiling, so it can't
# pick nets to route again unaided; and routing the one net again in detail
# reopened the whole design, ran a first pass of 19 minutes and left 13
# violations after five passes.
#
# So the dip is redrawn: on M2 at y 89.829 um instead of 89.865, back up at
# x 321.849, where no via of the neighbouring M2 tracks stands within a
# corner's reach. x 321.669 and 321.741 left a corner 8 nm by 18 nm to
# net12921's and net12135's M2 landings. The M2 part grows by 216 nm and
# the M4 part shrinks by as much.
#
# Each edit names the wiring statements that write_def prints for the net
# and the statements that replace them. A statement not found stops the
# stage: the names and coordinates hold for one build only. The net's wire
# is then destroyed and read back from a DEF of that net alone. The stage
# stops if the router's checker, run over the net's box grown by 2 um,
# names the net in any marker. With ROUTE_ECO_NETS empty the database is
# written unchanged.

set edits [dict create net12454 {
  drop {
    {NEW M3 ( 321345 89865 ) ( * 89868 )}
    {NEW M2 ( 321345 89865 ) ( 321633 * )}
    {NEW M3 ( 321633 89865 ) ( * 89868 )}
    {NEW M4 ( 321633 89868 ) ( 325665 * )}
    {NEW M2 ( 321345 89865 ) VIA23}
    {NEW M2 ( 321633 89865 ) VIA23}
    {NEW M3 ( 321633 89868 ) VIA34}
    {NEW M3 ( 321345 89868 ) RECT ( -9 0 9 20 )}
    {NEW M3 ( 321633 89865 ) RECT ( -9 -20 9 0 )}
    {NEW M4 ( 321633 89868 ) RECT ( -53 -12 -20 12 )}
    {NEW M4 ( 321633 89868 ) RECT ( -90 -12 -53 12 )}
  }
  add {
    {NEW M3 ( 321345 89829 ) ( * 89868 )}
    {NEW M2 ( 321345 89829 ) ( 321849 * )}
    {NEW M3 ( 321849 89829 ) ( * 89868 )}
    {NEW M4 ( 321849 89868 ) ( 325665 * )}
    {NEW M2 ( 321345 89829 ) VIA23}
    {NEW M2 ( 321849 89829 ) VIA23}
    {NEW M3 ( 321849 89868 ) VIA34}
  }
}]

read_db $::env(ROUTE_ECO_ODB)
set block [ord::get_db_block]
set nets $::env(ROUTE_ECO_NETS)

if {[llength $nets]} {
  set def $::env(RESULTS_DIR)/5_6_route_eco.def
  write_def $def
  set file [open $def]
  set text [read $file]
  close $file
  file delete $def
  set grow 2000
  foreach name $nets {
    if {![dict exists $edits $name]} {
      utl::error FLW 908 "route ECO: no edit for $name"
    }
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net getWire] eq "NULL"} {
      utl::error FLW 909 "route ECO: no routed net $name"
    }
    set start [string first "\n    - $name " $text]
    set end [string first ";" $text $start]
    if {$start < 0 || $end < 0} {
      utl::error FLW 910 "route ECO: $name is not in the database's DEF"
    }
    set lines [split [string range $text [expr {$start + 1}] [expr {$end - 1}]] \n]
    set drop [dict get $edits $name drop]
    set kept {}
    set dropped 0
    foreach line $lines {
      if {[string trim $line] in $drop} {
        incr dropped
        continue
      }
      lappend kept $line
    }
    if {$dropped != [llength $drop]} {
      utl::error FLW 916 "route ECO: $dropped of the [llength $drop] statements to replace found on $name"
    }
    foreach line [dict get $edits $name add] {
      lappend kept "      $line"
    }
    set patch $::env(RESULTS_DIR)/5_6_route_eco_[string map {/ _} $name].def
    set file [open $patch w]
    puts $file "VERSION 5.8 ;\nDIVIDERCHAR \"/\" ;\nBUSBITCHARS \"\[\]\" ;\nDESIGN [$block getName] ;"
    puts $file "UNITS DISTANCE MICRONS [$block getDefUnits] ;\nNETS 1 ;\n[join $kept \n] ;\nEND NETS\nEND DESIGN"
    close $file
    odb::dbWire_destroy [$net getWire]
    read_def -floorplan_initialize $patch
    if {[$net getWire] eq "NULL"} {
      utl::error FLW 917 "route ECO: $name has no wire after $patch"
    }

    # the checker around the net, over the points of its wiring grown by 2 um
    set xs {}
    set ys {}
    foreach {- x y} [regexp -all -inline {\( (-?\d+) (-?\d+)} [join $kept \n]] {
      lappend xs $x
      lappend ys $y
    }
    set area [list [expr {[tcl::mathfunc::min {*}$xs] - $grow}] [expr {[tcl::mathfunc::min {*}$ys] - $grow}] \
      [expr {[tcl::mathfunc::max {*}$xs] + $grow}] [expr {[tcl::mathfunc::max {*}$ys] + $grow}]]
    set check $::env(REPORTS_DIR)/5_6_route_eco_check_[string map {/ _} $name].rpt
    drt::check_drc -box $area -output_file $check -marker_name route_eco_$name
    set file [open $check]
    set report [read $file]
    close $file
    set hits 0
    foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $report] {
      if {"net:$name" in [string map {\\ {}} $sources]} {
        incr hits
      }
    }
    utl::info FLW 918 "route ECO: $name redrawn, $dropped statements replaced by [llength [dict get $edits $name add]],\
      $hits markers name it within 2 um ($check)"
    if {$hits} {
      utl::error FLW 919 "route ECO: the checker names $name in $hits markers ($check)"
    }
  }
}
write_db $::env(RESULTS_DIR)/5_route.odb
