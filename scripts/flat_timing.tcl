# Timing of cal_top with every lane as its own netlist and parasitics, at one
# corner a session in func mode. Sign-off times the top with the
# lanes' Liberty views, so only this run sees the paths and the clock arrivals
# that cross a lane's edge.

source [file join [file dirname [info script]] clock_rows.tcl]

proc stop {message} {
  puts "flat_timing: $message"
  exit 1
}

proc input_files {name} {
  if {![info exists ::env($name)] || [string trim $::env($name)] eq ""} {
    stop "$name names no file"
  }
  foreach file $::env($name) {
    if {![file isfile $file] || ![file readable $file]} {
      stop "$name: can't read $file"
    }
  }
  return $::env($name)
}

# The output of a command, also printed. OpenSTA's own with_output_to_variable
# runs its body in another scope and returns an error as its result, so it
# isn't used.
proc captured {script} {
  sta::redirect_string_begin
  set status [catch {uplevel 1 $script} message]
  set text [sta::redirect_string_end]
  puts -nonewline $text
  if {$status} {
    stop $message
  }
  return $text
}

proc progress {step} {
  puts "flat_timing: $step, [expr {[clock seconds] - $::start}] s"
}

proc ps {seconds} {
  return [format %.1f [expr {$seconds * 1e12}]]
}

set start [clock seconds]
set corner $::env(FLAT_CORNER)
set out $::env(FLAT_OUT)
file mkdir $out
set report $out/flat_timing_$corner.rpt
set channel [open $report w]
set failures {}
set pending_file [input_files FLAT_PENDING]

# libraries
# The cells' Liberty must come first: the first library read sets the units
# of the constraints (ps and fF), and the SRAM's view is in ns and pF.
suppress_msg 1212
set libraries {}
foreach library [input_files FLAT_LIBS] {
  if {$library ni $libraries} {
    lappend libraries $library
    read_liberty $library
  }
}
if {abs([sta::time_sta_ui 1e-12] - 1.0) > 1e-6 || abs([sta::capacitance_sta_ui 1e-15] - 1.0) > 1e-6} {
  stop "the first Liberty file does not give ps and fF: [lindex $libraries 0]"
}

# netlists
# OpenSTA links a cell or module that it can't find as an empty black box,
# with a warning only, so every leaf is checked for its Liberty cell.
foreach netlist [input_files FLAT_NETLISTS] {
  read_verilog $netlist
}
set link_log [captured {
  link_design cal_top
}]
set unlinked {}
foreach instance [sta::network_leaf_instances] {
  if {[$instance liberty_cell] eq "NULL"} {
    lappend unlinked "[get_full_name $instance] ([get_property $instance ref_name])"
  }
}
if {[llength $unlinked]} {
  stop "[llength $unlinked] instances have no cell or module: [lrange $unlinked 0 9]"
}
if {[regexp -line {^(Warning|Error).*$} $link_log message]} {
  stop "the link is incomplete: $message"
}
set lane_cells [get_cells -quiet -filter "ref_name == cal_lane" *]
if {![llength $lane_cells]} {
  stop "cal_top has no instance of cal_lane"
}
foreach lane $lane_cells {
  if {![get_property $lane is_hierarchical]} {
    stop "[get_full_name $lane] is linked as a Liberty cell, not as the lane's netlist"
  }
}
progress "[sta::network_leaf_instance_count] cells and [llength $lane_cells] lanes linked"

# parasitics
# The top's SPEF is read first. A lane's SPEF read with -path then adds its
# side to each net that crosses the lane's edge, whereas reading the top after
# the lanes would drop those parts again.
set top_spef [input_files FLAT_TOP_SPEF]
set lane_spef [input_files FLAT_LANE_SPEF]
set spef_log [captured {
  read_spef $top_spef
  foreach lane $lane_cells {
    read_spef -path [get_full_name $lane] $lane_spef
  }
}]
set spef_misses [regexp -all -inline -line {^Warning.*$} $spef_log]
progress "parasitics read"

# port references
# Sign-off times the top with the lanes and the SRAM as blocks, so its port
# budgets count from the register nearest the mean clock arrival at the top's
# own registers. Here the lanes' registers are clocked by core_clk too and
# would move that mean into the lanes, so the constraints take each reference
# from top_reference, which applies the same rule to the top's registers
# alone. A clock that reaches no register of the top counts from its edge, as
# in sign-off, but the clocks in referenced_clocks must reach one.
set referenced_clocks {core_clk lms_clk apb_clk}
set references {}
set memories [lmap cell [get_lib_cells -quiet -filter is_memory==1 */*] {get_name $cell}]
proc top_reference {clock} {
  foreach other [all_clocks] {
    if {![$other is_propagated]} {
      set_propagated_clock $other
    }
  }
  set arrivals [::clock_arrival::latencies $::memories]
  set registers {}
  set times {}
  if {[dict exists $arrivals $clock]} {
    dict for {pin corners} [dict get $arrivals $clock] {
      if {[regexp {^u_lane[0-9]+/} [get_full_name $pin]]} continue
      dict set registers $pin $corners
      dict for {corner time} $corners {
        dict lappend times $corner $time
      }
    }
  }
  if {![dict size $registers]} {
    if {$clock in $::referenced_clocks} {
      stop "$clock reaches no register of the top to count its port budgets from"
    }
    return [list -clock $clock]
  }
  set means [dict map {corner values} $times {expr {[tcl::mathop::+ {*}$values] / [llength $values]}}]

  # register nearest the mean at every corner
  set ranked {}
  dict for {pin corners} $registers {
    set rising [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $rising $clock]} continue
    set off 0.0
    dict for {corner time} [dict get $rising $clock] {
      set off [expr {max($off, abs($time - [dict get $means $corner]))}]
    }
    lappend ranked [list $off [get_full_name $pin] $pin]
  }
  if {![llength $ranked]} {
    stop "$clock reaches every register of the top inverted"
  }
  lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name pin
  dict set ::references $clock [list $name [dict size $registers] [lindex [dict values $means] 0] $off]
  return [list -clock $clock -reference_pin $pin]
}

# constraints
set ::clock_tree_built 1
set ::SIGNOFF_MODE func
set ::port_reference top_reference
read_sdc $::env(FLAT_SDC)
foreach clock $referenced_clocks {
  if {![dict exists $references $clock]} {
    stop "the constraints took no port reference for $clock from top_reference"
  }
}
progress "constraints read"

# lane constraints seen flat
# The top's constraints define laneN_half_clk on the forwarded port, where it
# reaches no register, and leave out what stays inside a lane. Each lane's
# half-rate clock is therefore moved to its divider gate, as the lane's own
# constraints create it, the converter inputs are set again from the mean
# arrival at the registers that it now reaches, with the top's budget, and the
# lane's crossings from lane_clk to core_clk get the lane's bound. Every clock
# is moved before the first arrival is measured, because each move makes the
# next measurement time the whole design again.
set lane_numbers {}
foreach lane $lane_cells {
  set name [get_full_name $lane]
  if {![regexp {^u_lane([0-9]+)$} $name -> n]} {
    stop "$name: lane instances are named u_laneN"
  }
  lappend lane_numbers $n
  set gate [get_pins -quiet $name/u_control/u_half_gate/u_cell/GCLK]
  if {![llength $gate] || ![llength [get_clocks -quiet lane${n}_half_clk]]} {
    stop "$name: no half-rate gate or no clock lane${n}_half_clk"
  }
  create_generated_clock -name lane${n}_half_clk -source [get_ports lane${n}_clk] -edges {1 2 5} $gate
  set_max_delay -ignore_clock_latency 1000 -from [get_clocks lane${n}_clk] -to [get_clocks core_clk]
  set_false_path -hold -from [get_clocks lane${n}_clk] -to [get_clocks core_clk]
}
set_propagated_clock [all_clocks]
foreach n $lane_numbers {
  set converter [get_ports "lane${n}_adc_decision\[*\] lane${n}_adc_reference\[*\] lane${n}_adc_strobe"]
  unset_input_delay -clock lane${n}_half_clk $converter
  set half [at_mean_arrival lane${n}_half_clk]
  set_input_delay {*}$half -max 800 $converter
  set_input_delay {*}$half -min 0 $converter
}
progress "lane constraints set"

# annotation
# Timing is updated first, so that the count covers the nets as timed. A
# driver without a load, such as an unused SRAM output, needs no parasitics
# and is not counted.
proc loads {name} {
  set pin [get_pins -quiet $name]
  if {![llength $pin]} {
    set port [get_ports -quiet $name]
    if {![llength $port]} {
      return 1
    }
    set pin [sta::get_port_pin $port]
  }
  set pins [$pin connected_pin_iterator]
  set count 0
  while {[$pins has_next]} {
    set other [$pins next]
    if {[$other is_load] && ![$other is_hierarchical]} {
      incr count
    }
  }
  $pins finish
  return $count
}

sta::worst_slack_cmd max
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set unannotated {}
set partial {}
set section ""
foreach line [split $annotation \n] {
  if {[regexp {^Found \d+ (unannotated|partially)} $line -> section]} {
    continue
  }
  if {[regexp {^ (\S+)$} $line -> name]} {
    if {$section eq "partially"} {
      lappend partial $name
    } elseif {$section eq "unannotated" && [loads $name]} {
      lappend unannotated $name
    }
  }
}
progress "parasitics checked"
set unannotated_nets [expr {[llength $unannotated] + [llength $partial]}]
set annotation_limit $::env(FLAT_UNANNOTATED_LIMIT)
if {$unannotated_nets > $annotation_limit} {
  lappend failures "$unannotated_nets nets without full parasitics, over $annotation_limit"
}
if {[llength $spef_misses] > $annotation_limit} {
  lappend failures "[llength $spef_misses] SPEF names match nothing, over $annotation_limit"
}

# slack by path group
set slack_lines [list [format "%-16s %10s %10s %8s %10s %10s %8s" group setup_ps tns_ps failing hold_ps tns_ps failing]]
set worst {setup {} hold {}}
set total {setup 0.0 hold 0.0}
foreach group [sta::path_group_names] {
  if {$group eq "unconstrained"} continue
  set fields [list $group]
  foreach {check side} {setup max hold min} {
    set paths [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1]
    if {![llength $paths]} {
      lappend fields - - -
      continue
    }
    set slack [[lindex $paths 0] slack]
    set negative 0.0
    set failing [find_timing_paths -path_group [list $group] -path_delay $side -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint -slack_max 0]
    foreach path $failing {
      set negative [expr {$negative + [$path slack]}]
    }
    lappend fields [ps $slack] [ps $negative] [llength $failing]
    if {[dict get $worst $check] eq "" || $slack < [lindex [dict get $worst $check] 0]} {
      dict set worst $check [list $slack $group]
    }
    dict set total $check [expr {[dict get $total $check] + $negative}]
  }
  lappend slack_lines [format "%-16s %10s %10s %8s %10s %10s %8s" {*}$fields]
}
progress "slack measured"
foreach check {setup hold} {
  if {[dict get $worst $check] eq ""} {
    stop "no $check path is constrained"
  }
  lassign [dict get $worst $check] slack group
  if {$slack < 0} {
    lappend failures "$check slack [ps $slack] ps in $group"
  }
}

# clock arrivals
# The arrival at a register is midway between its early and late arrival, as
# for the port budgets, and taken at its active edge. Skew is the spread of
# those arrivals over the registers named. The SRAMs' clock pins count among
# lms_clk's registers.
set arrivals [::clock_arrival::latencies]
progress "clock arrivals measured"
set expected {core_clk lms_clk apb_clk}
foreach n $lane_numbers {
  lappend expected lane${n}_clk lane${n}_half_clk
}
set times {}
foreach clock $expected {
  if {![dict exists $arrivals $clock]} {
    stop "clock $clock reaches no register"
  }
  dict for {pin corners} [dict get $arrivals $clock] {
    set time [lindex [dict values $corners] 0]
    set unit top
    regexp {^(u_lane[0-9]+)/} [get_full_name $pin] -> unit
    dict lappend times [list $clock $unit] $time
    dict lappend times [list $clock all] $time
  }
}

# limits in ps: insertion, skew
# core_clk is held to one skew limit over the top's and the lanes' registers
# together.
set rows {}
lappend rows [list "core_clk, top" core_clk top 350 -]
lappend rows [list "core_clk, lanes" core_clk lanes 600 -]
foreach n $lane_numbers {
  lappend rows [list "core_clk, u_lane$n" core_clk u_lane$n 600 -]
}
lappend rows [list "core_clk, all" core_clk all - 100]
lappend rows [list lms_clk lms_clk all 420 80]
lappend rows [list apb_clk apb_clk all 350 80]
foreach n $lane_numbers {
  lappend rows [list lane${n}_clk lane${n}_clk all 350 80]
  lappend rows [list lane${n}_half_clk lane${n}_half_clk all 420 80]
}
set clock_lines [list [format "%-20s %9s %8s %8s %8s %8s %9s %6s %s" clock registers least mean most skew insertion skew ""] \
  [format "%-20s %9s %8s %8s %8s %8s %9s %6s" "" "" ps ps ps ps limit limit]]
set clock_misses 0
set judged {}
foreach row $rows {
  lassign $row label clock unit insertion_limit skew_limit
  set units [expr {$unit eq "lanes" ? [lmap n $lane_numbers {string cat u_lane $n}] : [list $unit]}]
  set group {}
  foreach unit $units {
    if {![dict exists $times [list $clock $unit]]} {
      stop "$clock reaches no register in $unit"
    }
    lappend group {*}[dict get $times [list $clock $unit]]
  }
  set sorted [lsort -real $group]
  set least [lindex $sorted 0]
  set most [lindex $sorted end]
  set mean [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
  set skew [expr {$most - $least}]
  set verdict ""
  if {$insertion_limit ne "-" && $most * 1e12 > $insertion_limit} {
    append verdict " insertion over"
  }
  if {$skew_limit ne "-" && $skew * 1e12 > $skew_limit} {
    append verdict " skew over"
  }
  if {$verdict ne ""} {
    incr clock_misses
  }
  lappend judged [list $label [string trim $verdict]]
  lappend clock_lines [format "%-20s %9d %8s %8s %8s %8s %9s %6s %s" $label [llength $group] \
    [ps $least] [ps $mean] [ps $most] [ps $skew] $insertion_limit $skew_limit [string trim $verdict]]
}
set core [lsort -real [dict get $times {core_clk all}]]
if {[catch {judge_clock_rows $judged $pending_file} result]} {
  stop $result
}
lassign $result clock_failures opens
lappend failures {*}$clock_failures

# port references
set reference_lines [list [format "%-10s %9s %8s %8s %s" clock registers mean off register] \
  [format "%-10s %9s %8s %8s" "" "" ps ps]]
dict for {clock reference} $references {
  lassign $reference name count mean off
  lappend reference_lines [format "%-10s %9d %8s %8s %s" $clock $count [ps $mean] [ps $off] $name]
}

# summary
set summary [list "flat timing, corner $corner, func mode" "" \
  "cells [sta::network_leaf_instance_count], lanes [llength $lane_cells]" \
  "unannotated nets $unannotated_nets ([llength $unannotated] without parasitics, [llength $partial] in part), limit $annotation_limit" \
  "SPEF names that match nothing [llength $spef_misses]" "" \
  "slack by path group" {*}$slack_lines "" \
  "clock arrivals at registers" {*}$clock_lines "" \
  "port references, the top's registers only" {*}$reference_lines ""]
if {[llength $failures]} {
  lappend summary "FAIL" {*}[lmap failure $failures {string cat "  " $failure}]
}
if {[llength $opens]} {
  lappend summary "OPEN" {*}[lmap open $opens {string cat "  " $open}]
}
if {![llength $failures] && ![llength $opens]} {
  lappend summary "PASS"
}
puts [join $summary \n]
puts $channel [join $summary \n]

# reports
puts $channel "\nSPEF names that match nothing"
puts $channel [join $spef_misses \n]
puts $channel "\nDrivers with loads and without parasitics"
puts $channel [join $unannotated \n]
puts $channel "\nDrivers with parasitics for only some of their loads"
puts $channel [join $partial \n]
close $channel
foreach side {max min} {
  report_checks -path_delay $side -group_path_count 10 -format full_clock_expanded \
    -fields {slew capacitance input_pin} -digits 1 >> $report
}

progress "paths reported"

# one line a corner
set csv $out/flat_timing.csv
set header "corner,setup_slack_ps,setup_tns_ps,hold_slack_ps,hold_tns_ps,unannotated_nets,spef_misses,core_clk_least_ps,core_clk_most_ps,core_clk_skew_ps,clock_limits_missed,result"
set lines {}
if {[file exists $csv]} {
  set previous [open $csv]
  foreach line [lrange [split [string trim [read $previous]] \n] 1 end] {
    if {![string match $corner,* $line]} {
      lappend lines $line
    }
  }
  close $previous
}
lappend lines [join [list $corner [ps [lindex [dict get $worst setup] 0]] [ps [dict get $total setup]] \
  [ps [lindex [dict get $worst hold] 0]] [ps [dict get $total hold]] $unannotated_nets [llength $spef_misses] \
  [ps [lindex $core 0]] [ps [lindex $core end]] [ps [expr {[lindex $core end] - [lindex $core 0]}]] $clock_misses \
  [expr {[llength $failures] ? "fail" : [llength $opens] ? "open" : "pass"}]] ,]
set channel [open $csv w]
puts $channel [join [list $header {*}[lsort $lines]] \n]
close $channel

exit [expr {[llength $failures] ? 1 : 0}]
