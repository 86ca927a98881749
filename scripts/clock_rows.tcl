# Verdict on flat timing's clock rows against the project's pending list.
# A miss of a row in open_rows stays open while signoff/pending lists
# open_target, as sign-off treats its own pending rows. Any other miss fails,
# and so does a listed target whose rows are all met, as a stale row.
# Run alone: tclsh clock_rows.tcl ROWS PENDING, where ROWS holds one
# "label|verdict" line a row and an empty verdict for a row that is met.

set open_target top_core_clock
set open_rows {{core_clk, top} {core_clk, all} lms_clk}

proc pending_targets {file} {
  if {![file isfile $file] || ![file readable $file]} {
    error "can't read the pending list $file"
  }
  set channel [open $file]
  set targets {}
  foreach line [split [read $channel] \n] {
    if {[string trim $line] eq "" || [string match #* [string trim $line]]} continue
    if {![regexp {^(\S+)\s+\S} $line -> name]} {
      close $channel
      error "pending row without a reason: $line"
    }
    lappend targets $name
  }
  close $channel
  return $targets
}

# rows: list of {label verdict}; returns {failures opens}
proc judge_clock_rows {rows pending_file} {
  set listed [expr {$::open_target in [pending_targets $pending_file]}]
  set failures {}
  set opens {}
  foreach row $rows {
    lassign $row label verdict
    if {$verdict eq ""} continue
    if {$listed && $label in $::open_rows} {
      lappend opens "$label: $verdict (open as $::open_target)"
    } else {
      lappend failures "$label: $verdict"
    }
  }
  if {$listed && ![llength $opens]} {
    lappend failures "$::open_target is listed as pending, but its clock rows are met"
  }
  return [list $failures $opens]
}

if {[info exists argv0] && [file tail $argv0] eq "clock_rows.tcl"} {
  if {[llength $argv] != 2} {
    puts "usage: tclsh clock_rows.tcl ROWS PENDING"
    exit 2
  }
  lassign $argv rows_file pending_file
  set channel [open $rows_file]
  set rows {}
  foreach line [split [string trim [read $channel]] \n] {
    if {![regexp {^([^|]+)\|(.*)$} $line -> label verdict]} {
      puts "clock_rows: unparsed line: $line"
      exit 1
    }
    lappend rows [list $label [string trim $verdict]]
  }
  close $channel
  if {![llength $rows]} {
    puts "clock_rows: no rows in $rows_file"
    exit 1
  }
  if {[catch {judge_clock_rows $rows $pending_file} result]} {
    puts "clock_rows: $result"
    exit 1
  }
  lassign $result failures opens
  foreach open $opens {
    puts "open: $open"
  }
  foreach failure $failures {
    puts "fail: $failure"
  }
  puts [expr {[llength $failures] ? "FAIL" : [llength $opens] ? "OPEN" : "PASS"}]
  exit [expr {[llength $failures] ? 1 : 0}]
}
