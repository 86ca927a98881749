# Clock arrivals at the registers of a database after the tree, at one
# corner (VIEW_CORNER) in func mode: each clock's insertion and spread, the
# same by first-level instance, the registers that exchange data between a
# clock and its divided clock, and the forwarded clock's port against the
# registers that it is forwarded for.

read_db $::env(CHECK_ODB)
source [file join [file dirname [info script]] corner_libs.tcl]
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
read_sdc $::env(CAL_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
source [file join [file dirname [info script]] parasitics.tcl]
set_propagated_clock [all_clocks]

proc statistics {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%5d  %6.1f  %6.1f  %6.1f  %6.1f" [llength $times] \
    [expr {[lindex $sorted 0] * 1e12}] [expr {$mean * 1e12}] [expr {[lindex $sorted end] * 1e12}] \
    [expr {([lindex $sorted end] - [lindex $sorted 0]) * 1e12}]]
}

set arrivals [::clock_arrival::latencies]
puts "corner $::env(VIEW_CORNER), arrivals in ps"
puts [format "%-34s %5s  %6s  %6s  %6s  %6s" clock registers least mean most spread]
dict for {clock pins} $arrivals {
  set times {}
  set by_unit {}
  dict for {pin corners} $pins {
    set time [lindex [dict values $corners] 0]
    lappend times $time
    set unit [lindex [split [sta::get_full_name $pin] /] 0]
    regsub {\[.*$} $unit {} unit
    dict lappend by_unit $unit $time
  }
  puts [format "%-34s %s" $clock [statistics $times]]
  foreach unit [lsort [dict keys $by_unit]] {
    puts [format "  %-32s %s" $unit [statistics [dict get $by_unit $unit]]]
  }
}

# registers that exchange data across a clock and its divided clock
if {[info exists ::env(EXCHANGE)]} {
  foreach {fast_clock fast_pattern slow_clock slow_pattern} $::env(EXCHANGE) {
    set times {}
    foreach {clock pattern} [list $fast_clock $fast_pattern $slow_clock $slow_pattern] {
      set group {}
      dict for {pin corners} [dict get $arrivals $clock] {
        if {[string match $pattern [sta::get_full_name $pin]]} {
          lappend group [lindex [dict values $corners] 0]
        }
      }
      puts [format "%-34s %s" "$clock $pattern" [statistics $group]]
      lappend times {*}$group
    }
    puts [format "%-34s %s" "exchange, both" [statistics $times]]
  }
}

# forwarded clocks
# The arrival of the clock generated on the port, midway between early and
# late as for the registers, against the mean arrival at the registers that
# it serves.
if {[info exists ::env(FORWARDED)]} {
  foreach {port clock pattern} $::env(FORWARDED) {
    set vertex [lindex [[[sta::top_instance] find_pin $port] vertices] 0]
    set port_times [dict values [dict get [::clock_arrival::at_vertex $vertex rise] $port]]
    set group {}
    dict for {pin corners} [dict get $arrivals $clock] {
      if {[string match $pattern [sta::get_full_name $pin]]} {
        lappend group [lindex [dict values $corners] 0]
      }
    }
    set mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
    set arrival [tcl::mathfunc::max {*}$port_times]
    puts [format "%s port %.1f ps, mean of %d registers %.1f ps, difference %+.1f ps" $port \
      [expr {$arrival * 1e12}] [llength $group] [expr {$mean * 1e12}] [expr {($arrival - $mean) * 1e12}]]
  }
}

report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period
