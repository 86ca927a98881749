# Clock arrivals at the registers of a database after the tree, at one
# corner (VIEW_CORNER) in func mode: each clock's insertion and spread, the
# same by first-level instance, the registers that exchange data between a
# clock and its divided clock, and the forwarded clock's port against the
# registers that it is forwarded for.

source [file join [file dirname [info script]] func_corner.tcl]

proc statistics {times} {
  set sorted [lsort -real $times]
  set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
  return [format "%5d  %6.1f  %6.1f  %6.1f  %6.1f" [llength $times] \
    [expr {[lindex $sorted 0] * 1e12}] [expr {$mean * 1e12}] [expr {[lindex $sorted end] * 1e12}] \
    [expr {([lindex $sorted end] - [lindex $sorted 0]) * 1e12}]]
}

set arrivals [::clock_arrival::latencies]
if {![dict size $arrivals]} {
  puts "FAIL no clock reaches a register"
  exit 1
}
set failures {}
set clock_times {}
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
  dict set clock_times $clock $times
  puts [format "%-34s %s" $clock [statistics $times]]
  foreach unit [lsort [dict keys $by_unit]] {
    puts [format "  %-32s %s" $unit [statistics [dict get $by_unit $unit]]]
  }
}

# limits in ps on the latest register and on the spread of each named clock
proc limit {label time limit} {
  set value [expr {$time * 1e12}]
  set missed [expr {$value > $limit}]
  puts [format "%-34s %6.1f  limit %s%s" $label $value $limit [expr {$missed ? "  over" : ""}]]
  if {$missed} {
    lappend ::failures [format "%s is %.1f ps, over the limit of %s ps" $label $value $limit]
  }
}

foreach {variable figure} {INSERTION_LIMITS insertion SKEW_LIMITS spread} {
  if {![info exists ::env($variable)]} {
    continue
  }
  foreach {clock value} $::env($variable) {
    if {![dict exists $clock_times $clock]} {
      lappend failures "$clock, named in $variable, reaches no register"
      continue
    }
    set sorted [lsort -real [dict get $clock_times $clock]]
    set most [lindex $sorted end]
    limit "$clock $figure" [expr {$figure eq "insertion" ? $most : $most - [lindex $sorted 0]}] $value
  }
}

# registers that exchange data across a clock and its divided clock
if {[info exists ::env(EXCHANGE)]} {
  foreach {fast_clock fast_pattern slow_clock slow_pattern} $::env(EXCHANGE) {
    set times {}
    foreach {clock pattern} [list $fast_clock $fast_pattern $slow_clock $slow_pattern] {
      set group {}
      if {[dict exists $arrivals $clock]} {
        dict for {pin corners} [dict get $arrivals $clock] {
          if {[string match $pattern [sta::get_full_name $pin]]} {
            lappend group [lindex [dict values $corners] 0]
          }
        }
      }
      if {![llength $group]} {
        lappend failures "no register of $clock matches $pattern"
        continue
      }
      puts [format "%-34s %s" "$clock $pattern" [statistics $group]]
      lappend times {*}$group
    }
    if {![llength $times]} {
      continue
    }
    puts [format "%-34s %s" "exchange, both" [statistics $times]]
    if {[info exists ::env(EXCHANGE_SKEW_LIMIT)]} {
      set sorted [lsort -real $times]
      limit "exchange spread" [expr {[lindex $sorted end] - [lindex $sorted 0]}] $::env(EXCHANGE_SKEW_LIMIT)
    }
  }
}

# forwarded clocks
# The arrival of the clock generated on the port, midway between early and
# late as for the registers, against the mean arrival at the registers that
# it serves.
# The port must lie within 30 ps of the registers' mean, early or late,
# unless FORWARDED_WINDOW gives the least and the most difference in ps.
set window [expr {[info exists ::env(FORWARDED_WINDOW)] ? $::env(FORWARDED_WINDOW) : {-30 30}}]
if {[info exists ::env(FORWARDED)]} {
  foreach {port clock pattern} $::env(FORWARDED) {
    set port_pin [[sta::top_instance] find_pin $port]
    if {$port_pin eq "NULL"} {
      lappend failures "forwarded port $port does not exist"
      continue
    }
    set port_arrivals [::clock_arrival::at_vertex [lindex [$port_pin vertices] 0] rise]
    if {![dict exists $port_arrivals $port]} {
      lappend failures "no clock named $port reaches port $port"
      continue
    }
    set port_times [dict values [dict get $port_arrivals $port]]
    set group {}
    if {[dict exists $arrivals $clock]} {
      dict for {pin corners} [dict get $arrivals $clock] {
        if {[string match $pattern [sta::get_full_name $pin]]} {
          lappend group [lindex [dict values $corners] 0]
        }
      }
    }
    if {![llength $group]} {
      lappend failures "no register of $clock matches $pattern"
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
    set arrival [tcl::mathfunc::max {*}$port_times]
    puts [format "%s port %.1f ps, mean of %d registers %.1f ps, difference %+.1f ps" $port \
      [expr {$arrival * 1e12}] [llength $group] [expr {$mean * 1e12}] [expr {($arrival - $mean) * 1e12}]]
    set difference [expr {($arrival - $mean) * 1e12}]
    lassign $window least most
    set outside [expr {$difference < $least || $difference > $most}]
    puts [format "%-34s %+6.1f  window %s to %s%s" "$port against $pattern" $difference $least $most \
      [expr {$outside ? "  outside" : ""}]]
    if {$outside} {
      lappend failures [format "%s is %+.1f ps from the mean of %s, outside %s to %s ps" $port $difference $pattern $least $most]
    }
  }
}

report_clock_skew -setup
report_clock_skew -hold
report_clock_min_period

foreach failure $failures {
  puts "FAIL $failure"
}
if {[llength $failures]} {
  exit 1
}
