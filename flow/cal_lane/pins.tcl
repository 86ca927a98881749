# The converter abuts the bottom edge. Its decisions are grouped by sum unit,
# which takes slices j and j+4, so those two slices share a fifth of the
# edge: units 0 and 1 to the left of the clock, reset and reference word,
# units 2 and 3 to the right. Everything on the core clock, and scan, faces
# the top strip and the top's buses.

set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set width [expr {double([$die dx]) / $dbu}]
set edge 2.0

proc slice_pins {slice} {
  set pins {}
  for {set k 0} {$k < 13} {incr k} {
    lappend pins "adc_decision\[[expr {13 * $slice + $k}]\]"
  }
  return $pins
}

# bottom edge
set segment [expr {($width - 2 * $edge) / 5}]
set middle {lane_clk lane_rst_n adc_half_clk adc_strobe}
for {set bit 15} {$bit >= 0} {incr bit -1} {
  lappend middle "adc_reference\[$bit\]"
}
foreach unit {0 1 2 3} position {0 1 3 4} {
  set left [expr {$edge + $position * $segment}]
  set half [expr {$segment / 2}]
  set_io_pin_constraint -region bottom:[format %.3f-%.3f $left [expr {$left + $half}]] -pin_names [slice_pins $unit]
  set_io_pin_constraint -region bottom:[format %.3f-%.3f [expr {$left + $half}] [expr {$left + $segment}]] -pin_names [slice_pins [expr {$unit + 4}]]
}
set left [expr {$edge + 2 * $segment}]
set_io_pin_constraint -region bottom:[format %.3f-%.3f $left [expr {$left + $segment}]] -pin_names $middle

# top edge
# The core clock and reset sit in the middle, the output word to their right,
# over the output FIFO, and records, weights and status to their left. Scan
# pins go wherever their chains end.
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_name $port]
    }
  }
  return [lsort -dictionary $names]
}

set center [expr {$width / 2}]
set_io_pin_constraint -region top:[format %.3f-%.3f $edge [expr {$center - 1}]] -pin_names [port_names {sts_* cfg_* wt_* rec_*}]
set_io_pin_constraint -region top:[format %.3f-%.3f [expr {$center - 1}] [expr {$center + 1}]] -pin_names {core_clk core_rst_n}
set_io_pin_constraint -region top:[format %.3f-%.3f [expr {$center + 1}] [expr {$width - $edge}]] -pin_names [port_names {out_*}]
set_io_pin_constraint -region top:[format %.3f-%.3f $edge [expr {$width - $edge}]] -pin_names [port_names {scan_* test_mode}]
