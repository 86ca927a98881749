# The lane's timing model at one corner, and its abstract, for the top.
# With several corners in one session the fast model would take the slow
# clock-to-output, so the make target runs one session a corner.

set corner $::env(VIEW_CORNER)
set views $::env(VIEW_DIR)

read_db $::env(LANE_DATABASE)
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  read_spef $::env(LANE_SPEF)
}

# The model is written in func, the main mode. In the flow mode the reset
# bypass of test_mode would give core_rst_n and lane_rst_n arcs to every
# flop of the lane, which the top would then have to meet. The model thus
# keeps no shift arcs at scan_in, which the lane's own sign-off times.
# The constraints' driving cells are left out: the model's tables take the
# transition at each pin from the top, and a driving cell would add its
# delay to every arc of the clock ports and override the transitions set
# below.
set ::env(SIGNOFF_MODE) func
rename set_driving_cell sdc_set_driving_cell
set ::driving_cells {}
proc set_driving_cell {args} {
  lappend ::driving_cells $args
}
read_sdc constraints/cal_lane.sdc
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell

# A model keeps no check against a clock generated inside the block, so the
# converter inputs would lose theirs. Without the generated clocks the capture
# flops are timed on lane_clk, whose edges include every half-rate edge: the
# top then checks the converter inputs in one lane period instead of two, and
# adc_half_clk becomes an edge arc from lane_clk.
foreach clock [all_clocks] {
  if {[get_property $clock is_generated]} {
    delete_generated_clock $clock
  }
}

# a placed lane has ideal clocks, a lane with its tree propagated ones
source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(LANE_SPEF)] && $::env(LANE_SPEF) ne ""} {
  set_propagated_clock [all_clocks]
} else {
  estimate_parasitics -placement
}
set_clock_latency -source 0 [all_clocks]

# transitions
# write_timing_model gives scalars, taken at the transitions set on the
# ports. Written with an ideal clock edge, the model read hold at the lane
# inputs up to 9 ps kinder than flat timing at FF, while the routed top
# brings 35 to 51 ps of core_clk to the lanes at FF and 42 to 60 ps at SS,
# different for each lane. The model is therefore written at each clock
# transition below, and its checks become tables over the transitions at
# the clock pin and at the data pin, its clock arcs tables over the clock
# pin's, which the top computes itself. The clock pins are limited to the
# last clock transition, beyond which the tables don't reach; the data
# inputs of the limited model to the last data transition.
set clock_transitions {0 10 20 40 60 80}
set data_transitions {10 20 40 60}
set clock_names {}
foreach clock [all_clocks] {
  lappend clock_names {*}[lmap source [get_property $clock sources] {get_full_name $source}]
}
set clock_ports [get_ports $clock_names]
set parts {}
foreach transition $clock_transitions {
  set_input_transition $transition $clock_ports
  set part $views/cal_lane_${corner}_$transition.part
  write_timing_model -library_name cal_lane_$corner -cell_name cal_lane $part
  lappend parts $part
}

# derated checks
# write_timing_model leaves the constraints' derates out of its checks, and
# the top derates no check of a model. Each check is taken again here as
# write_timing_model takes it, from an unclocked edge at the input, with the
# derates: latest capture clock less earliest data plus the hold time, and
# latest data less earliest capture clock plus the setup time.
proc input_checks {port} {
  set checks {}
  foreach edge {rise fall} {
    foreach end [find_timing_paths -${edge}_from $port -path_delay min_max -group_path_count 1000000 \
      -endpoint_path_count 1 -unique_paths_to_endpoint] {
      set capture [$end target_clk_edge]
      if {$capture eq "NULL" || [$end is_unconstrained]} {
        continue
      }
      set data [expr {[$end data_arrival_time] - [[[$end path] start_path] arrival]}]
      set clock [$end target_clk_delay]
      if {[$end min_max] eq "min"} {
        set margin [expr {($clock - $data + [$end margin]) * 1e12}]
        set type hold
      } else {
        set margin [expr {($data - $clock + [$end margin]) * 1e12}]
        set type setup
      }
      append type [expr {[$capture transition] eq "^" ? "_rising" : "_falling"}]
      set key [list [get_full_name $port] [get_name [$capture clock]] $type $edge]
      if {![dict exists $checks $key] || $margin > [dict get $checks $key]} {
        dict set checks $key $margin
      }
    }
  }
  return $checks
}

set data_inputs {}
foreach port [all_inputs] {
  if {[get_full_name $port] in $clock_names || [sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    continue
  }
  lappend data_inputs $port
  unset_input_delay $port
}
create_clock -name model_input -period [get_property [get_clocks core_clk] period]
set_input_delay 0 -clock model_input $data_inputs
set_clock_uncertainty 0 [all_clocks]
set checks {}
foreach data_transition $data_transitions {
  set_input_transition $data_transition $data_inputs
  foreach transition $clock_transitions {
    set_input_transition $transition $clock_ports
    foreach port $data_inputs {
      dict for {key margin} [input_checks $port] {
        dict lappend checks $key $margin
      }
    }
  }
}

# early clock-to-output
# An arc from a clock serves both the late and the early path, and
# write_timing_model takes it from the late one, so hold at the lane outputs
# read up to 10 ps kind. Each clocked output gets a second arc from the
# early path: the late arc's delays moved by the difference of the early and
# the late arrival at the output. The top derates both arcs like any cell's,
# so both stay underated. adc_half_clk keeps its one arc, which carries the
# top's half-rate clock.
unset_input_delay -clock model_input $data_inputs
foreach derate {-cell_delay -net_delay} {
  set_timing_derate -early $derate 1.0
  set_timing_derate -late $derate 1.0
}
set clock_outputs {adc_half_clk}
set early {}
foreach transition $clock_transitions {
  set_input_transition $transition $clock_ports
  foreach port [all_outputs] {
    set pin [get_full_name $port]
    if {$pin in $clock_outputs} {
      continue
    }
    foreach edge {rise fall} {
      set late [get_property [sta::get_port_pin $port] arrival_max_$edge]
      set early_arrival [get_property [sta::get_port_pin $port] arrival_min_$edge]
      if {[string is double -strict $late] && [string is double -strict $early_arrival]} {
        if {$early_arrival > $late} {
          error "lane_views: early arrival after the late one at $pin"
        }
        dict lappend early [list $pin $edge] [expr {$early_arrival - $late}]
      }
    }
  }
}

# one model from the parts
# The parts differ only in their numbers. OpenSTA merges two arcs between
# the same pins of the same type unless their conditions differ, so the
# early arc carries an sdf_cond of its own.
proc read_lines {file} {
  set channel [open $file]
  set text [read $channel]
  close $channel
  return [split $text \n]
}

proc numbers {line} {
  regexp {\("([^"]*)"\)} $line -> list
  return [lmap value [split $list ,] {string trim $value}]
}

proc timing_group {pin texts first last early_arc} {
  global clock_transitions data_transitions checks early
  set skeleton [lindex $texts 0]
  set tables [llength $clock_transitions]
  set related ""
  set lines {}
  for {set i $first} {$i <= $last} {incr i} {
    set line [lindex $skeleton $i]
    regexp {related_pin : "(\w+)";} $line -> related
    if {[regexp {timing_type : (\w+);} $line -> type]} {
      lappend lines $line
      if {$early_arc} {
        lappend lines "        sdf_cond : \"early\";"
      }
    } elseif {[regexp {^(\s*)(rise|fall)_constraint\(scalar\) \{$} $line -> indent edge]} {
      set key [list $pin $related $type $edge]
      if {![dict exists $checks $key] || [llength [dict get $checks $key]] != $tables * [llength $data_transitions]} {
        error "lane_views: no derated check for $key at every transition"
      }
      set values [lmap value [dict get $checks $key] {format %.5f $value}]
      set rows {}
      for {set row 0} {$row < [llength $values]} {incr row $tables} {
        lappend rows [join [lrange $values $row [expr {$row + $tables - 1}]] {, }]
      }
      lappend lines "$indent${edge}_constraint(data_clock) \{" "$indent  index_1(\"[join $data_transitions {, }]\");" \
        "$indent  index_2(\"[join $clock_transitions {, }]\");" "$indent  values(\"[join $rows {", "}]\");" "$indent\}"
      incr i 2
    } elseif {[regexp {^(\s*)(cell_(rise|fall))\(template_1\) \{$} $line -> indent name edge]} {
      set loads [numbers [lindex $skeleton $i+1]]
      set shifts [lrepeat $tables 0.0]
      if {$early_arc} {
        set shifts [dict get $early [list $pin $edge]]
      }
      set rows {}
      foreach text $texts shift $shifts {
        lappend rows [join [lmap value [numbers [lindex $text $i+2]] {format %.5f [expr {$value + $shift}]}] {, }]
      }
      lappend lines "$indent$name\(clock_load) \{" "$indent  index_1(\"[join $clock_transitions {, }]\");" \
        "$indent  index_2(\"[join $loads {, }]\");" "$indent  values(\"[join $rows {", "}]\");" "$indent\}"
      incr i 3
    } else {
      lappend lines $line
    }
  }
  return $lines
}

set texts [lmap part $parts {read_lines $part}]
set skeleton [lindex $texts 0]
foreach text $texts part $parts {
  if {[llength $text] != [llength $skeleton]} {
    error "lane_views: $part differs from [lindex $parts 0] in its arcs"
  }
}
set lines {}
set pin ""
set direction ""
for {set i 0} {$i < [llength $skeleton]} {incr i} {
  set line [lindex $skeleton $i]
  regexp {^    pin\("(.+)"\) \{$} $line -> pin
  regexp {^      direction : (\w+);} $line -> direction
  if {$line eq "      clock : true;"} {
    lappend lines $line "      max_transition : [lindex $clock_transitions end];"
  } elseif {$line eq "      timing() \{"} {
    set last [lsearch -exact -start $i $skeleton "      \}"]
    set group [lrange $skeleton $i $last]
    lappend lines {*}[timing_group $pin $texts $i $last 0]
    if {$direction eq "output" && [regexp {timing_type : (rising|falling)_edge;} $group] && $pin ni $clock_outputs} {
      if {![dict exists $early [list $pin rise]] || ![dict exists $early [list $pin fall]]} {
        error "lane_views: no early arrival at $pin"
      }
      lappend lines {*}[timing_group $pin $texts $i $last 1]
    }
    set i $last
  } elseif {$line eq "  lu_table_template(template_1) \{"} {
    set last [lsearch -exact -start $i $skeleton "  \}"]
    set loads [numbers [lindex $skeleton $i+2]]
    lappend lines {*}[lrange $skeleton $i $last] \
      "  lu_table_template(data_clock) \{" "    variable_1 : constrained_pin_transition;" "    variable_2 : related_pin_transition;" \
      "    index_1(\"[join $data_transitions {, }]\");" "    index_2(\"[join $clock_transitions {, }]\");" "  \}" \
      "  lu_table_template(clock_load) \{" "    variable_1 : input_net_transition;" "    variable_2 : total_output_net_capacitance;" \
      "    index_1(\"[join $clock_transitions {, }]\");" "    index_2(\"[join $loads {, }]\");" "  \}"
    set i $last
  } else {
    lappend lines $line
  }
}
set file [open $views/cal_lane_$corner.lib w]
puts -nonewline $file [join $lines \n]
close $file
file delete {*}$parts

# input transition
# The checks' tables end at the last data transition, beyond which the top
# would extrapolate them. When the checks were scalars, taken with the input
# driver of the lane's constraints, a top repeater that left 291 ps at lane
# 7's weight pins made the lane's input hold buffer 173 ps slow there, and
# flat timing missed setup by 145.7 ps where the top's own timing, with the
# model, was met. A second model,
# cal_lane_CORNER_limited.lib, therefore gives each data input a transition
# limit, which the top's tree step meets. 60 ps took that miss to -35.4 ps
# in flat timing of the top's tree database.
# The mode inputs that the constraints hold by case analysis, test_mode and
# scan_enable, have no arc or check in the model, so no table ends at their
# transition. The lane's own sign-off takes them from the constraints'
# driving cell, and test_mode reaches twelve cells of the lane without an
# input buffer. Each gets the transition that the lane's sign-off gives it
# at this corner, but not less than the data inputs' limit. Without a limit
# there (run H), the top's repairs left its scan_enable net at up to
# 1,175 ps and its test_mode net at 401 ps at the lanes' pins, which no
# check at the top reads. With 60 ps on test_mode, and again with the
# 85.8 ps of the lane's sign-off at SS (run I), the timing-driven placer's
# rebuffering stopped on the net into the lanes' test_mode pins (RSZ-2008),
# whose 21.5 fF no buffer of its pruned list brought under the limit, so
# the top's placement reads the model without limits.
set input_transition [lindex $data_transitions end]
set data_names [lmap port $data_inputs {get_full_name $port}]
foreach call $::driving_cells {
  set_driving_cell {*}$call
}
set mode_limits {}
set block [ord::get_db_block]
foreach port [all_inputs] {
  set name [get_full_name $port]
  set bterm [$block findBTerm $name]
  if {$name in $clock_names || $name in $data_names || ($bterm ne "NULL" && [$bterm getSigType] in {POWER GROUND})} {
    continue
  }
  set slew [get_property $port slew_max]
  if {![string is double -strict $slew] || $slew <= 0} {
    error "lane_views: no transition at the mode input $name"
  }
  dict set mode_limits $name [format %.1f [expr {max($slew, $input_transition)}]]
}
set file [open $views/cal_lane_$corner.lib]
set model [read $file]
close $file
set pattern {\n    pin\("([^"]+)"\) \{\n      direction : input;\n(?!      clock : true;)}
set limited 0
set mode_limited 0
set held {}
set offset 0
set parts {}
while {[regexp -start $offset -indices $pattern $model match name]} {
  lassign $match first last
  set pin [string range $model {*}$name]
  lappend parts [string range $model $offset $last]
  if {$pin in $data_names} {
    lappend parts "      max_transition : $input_transition;\n"
    incr limited
  } elseif {[dict exists $mode_limits $pin]} {
    lappend parts "      max_transition : [dict get $mode_limits $pin];\n"
    incr mode_limited
  } else {
    lappend held $pin
  }
  set offset [expr {$last + 1}]
}
lappend parts [string range $model $offset end]
set model [join $parts ""]
if {$limited != [llength $data_names]} {
  error "lane_views: $limited of [llength $data_names] data inputs found in $views/cal_lane_$corner.lib"
}
if {$mode_limited != [dict size $mode_limits]} {
  error "lane_views: $mode_limited of [dict size $mode_limits] mode inputs found in $views/cal_lane_$corner.lib"
}
puts "lane_views: mode input limits (ps): $mode_limits"
puts "lane_views: inputs without a limit: [lsort $held]"
set file [open $views/cal_lane_${corner}_limited.lib w]
puts -nonewline $file $model
close $file
puts "lane_views: $limited data inputs limited to $input_transition ps in cal_lane_${corner}_limited.lib"
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $views/cal_lane.lef

  # obstructions over the lane's core
  # The writer blocks each layer that the lane uses over the bounding box of
  # its shapes. The top is placed with the abstract of the placed lane and
  # routed with it, and the routed lane's wires reach 11 nm further than its
  # cells (1.069 um against the core's 1.080 um), so the two abstracts would
  # differ and the top's database would hold one that the lane's layout
  # overreaches. Each used layer is thus blocked over the lane's core
  # widened by a fixed margin, and the full height, which the writer gives
  # both. The writer's obstructions of a legalized or routed lane lie inside
  # that box, so the abstracts of the placed and the routed lane are the
  # same; a lane that is only globally placed (CI) may reach further, and
  # the box is then widened to its obstructions. The strips
  # between the box and the footprint's sides stay free for the top's
  # routes along the channels: blocked over the whole footprint, they cost
  # the top's global route its convergence (2 overflows left after 30
  # passes, against none after 27 with the writer's boxes).
  # M5 is blocked only in two bands along the pin edges: the global router
  # halves the capacity of the layer above a macro's top obstruction layer
  # wherever that obstruction lies, which would take half of M6 over the
  # lanes, and lane_blockages.tcl blocks the body by a routing obstruction
  # of the top.
  set band 0.5
  set margin 0.054
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set core [[ord::get_db_block] getCoreArea]
  set file [open $views/cal_lane.lef]
  set abstract [read $file]
  close $file
  if {![regexp {\n  SIZE (\S+) BY (\S+) ;} $abstract -> width height]} {
    error "no SIZE in $views/cal_lane.lef"
  }
  set x0 [format %.3f [expr {double([$core xMin]) / $dbu - $margin}]]
  set x1 [format %.3f [expr {double([$core xMax]) / $dbu + $margin}]]
  if {$x0 < 0 || $x1 > $width} {
    error "lane core widened by $margin um ($x0 to $x1) leaves the footprint of $width um"
  }
  set start [string first "\n  OBS\n" $abstract]
  set end [string first "\n  END\nEND cal_lane" $abstract]
  if {$start < 0 || $end < $start} {
    error "no OBS section in $views/cal_lane.lef"
  }
  set written [string range $abstract $start $end]
  set layers [regexp -all -inline {LAYER (\S+) ;} $written]
  set layers [lmap {- layer} $layers {set layer}]
  if {"M5" ni $layers} {
    error "no M5 obstruction in $views/cal_lane.lef"
  }
  set rects [regexp -all -inline {RECT\s+(\S+) (\S+) (\S+) (\S+) ;} $written]
  if {[llength $rects] == 0} {
    error "no obstruction rectangle in $views/cal_lane.lef"
  }
  foreach {- rx0 ry0 rx1 ry1} $rects {
    if {$ry0 < 0 || $ry1 > $height} {
      error "the writer's obstruction $rx0 $ry0 $rx1 $ry1 leaves the footprint's height of $height um"
    }
    if {$rx0 < $x0 || $rx1 > $x1} {
      puts "lane_views: the writer's obstruction $rx0 $ry0 $rx1 $ry1 leaves the box $x0 0 $x1 $height, which is widened to it"
      set x0 [expr {min($x0, $rx0)}]
      set x1 [expr {max($x1, $rx1)}]
    }
  }
  set obs "\n  OBS"
  foreach layer $layers {
    append obs "\n    LAYER $layer ;"
    if {$layer eq "M5"} {
      append obs "\n     RECT  $x0 0 $x1 $band ;"
      append obs "\n     RECT  $x0 [expr {$height - $band}] $x1 $height ;"
    } else {
      append obs "\n     RECT  $x0 0 $x1 $height ;"
    }
  }
  set abstract [string replace $abstract $start [expr {$end - 1}] $obs]
  set file [open $views/cal_lane.lef w]
  puts -nonewline $file $abstract
  close $file
  puts "lane_views: obstructions on [join $layers {, }] over $x0 0 $x1 $height um"
}
