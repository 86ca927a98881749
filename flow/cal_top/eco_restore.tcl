# Wires of unchanged nets restored from the source database
# With every guide kept, the ECO's detailed route routes the whole top again,
# and at twelve threads it left Rect Only markers on the M6 wire of a core
# trunk net through two rounds, while the source's route of that net was
# clean. A net in the last report of eco_route.tcl whose pins the ECO did not
# change gets its wire back from the source database. The trunk runs in
# rows that the global route kept free of other nets, whose guides the
# detailed router kept. A changed net in the report, or a source wire that
# names pins, stops the script. Sign-off's routing and DRC checks judge the
# result.

read_db $::env(ECO_RESTORE_ODB)
set block [ord::get_db_block]
set source_db [odb::dbDatabase_create]
odb::read_db $source_db $::env(ECO_RESTORE_SOURCE)
set source_block [[$source_db getChip] getBlock]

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

# last report of the route
set report ""
for {set round $::env(ECO_ROUTE_ROUNDS)} {$round >= 1} {incr round -1} {
  set file $::env(REPORTS_DIR)/6_eco_route_drc_$round.rpt
  if {[file exists $file]} {
    set report $file
    break
  }
}
if {$report eq ""} {
  set report $::env(REPORTS_DIR)/6_eco_drc.rpt
}
if {![file exists $report]} {
  utl::error FLW 1001 "eco restore: no report of the detailed route"
}
set file [open $report]
set text [read $file]
close $file
set count [regexp -all -line {^violation type:} $text]
set nets {}
foreach {- sources} [regexp -all -inline -line {^\s*srcs: (.*)$} $text] {
  foreach item $sources {
    if {[regexp {^net:(.+)$} $item -> name]} {
      dict set nets [string map {\\ {}} $name] 1
    } else {
      utl::error FLW 1002 "eco restore: $report names $item, which is not a net"
    }
  }
}
utl::info FLW 1003 "eco restore: $count violations on [dict size $nets] nets in [file tail $report]"

set restored 0
foreach name [dict keys $nets] {
  set net [$block findNet $name]
  set source [$source_block findNet $name]
  if {$net eq "NULL" || $source eq "NULL" || [net_pins $net] ne [net_pins $source]} {
    utl::error FLW 1004 "eco restore: $name was changed by the ECO"
  }
  set wire [$source getWire]
  if {$wire eq "NULL"} {
    utl::error FLW 1005 "eco restore: $name has no wire in the source"
  }
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
    if {$opcode == $::odb::dbWireDecoder_ITERM || $opcode == $::odb::dbWireDecoder_BTERM} {
      utl::error FLW 1006 "eco restore: the source wire of $name names its pins"
    }
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  [odb::dbWire_create $net] append $wire
  set copy [$net getWire]
  for {set i 0} {$i < [$wire length]} {incr i} {
    if {[$wire getOpcode $i] != [$copy getOpcode $i] || [$wire getData $i] != [$copy getData $i]} {
      utl::error FLW 1007 "eco restore: the wire of $name differs from its source"
    }
  }
  incr restored
}
utl::info FLW 1008 "eco restore: $restored wires restored"
write_db $::env(RESULTS_DIR)/6_1_fill.odb
