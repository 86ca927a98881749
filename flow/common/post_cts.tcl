# port buffers of forwarded clocks
# The converter times its data from the forwarded clock, and the lane's
# budget counts from the mean clock arrival at the capture registers. The port
# buffer therefore stands beside the port and takes its clock from the input
# of the leaf buffer nearest to it, so that its own delay takes the place of
# the leaf buffer's. Taken from the leaf itself, the port came 67 ps after
# the registers at the slow corner.
proc leaf_nets {net} {
  set leaves {}
  set registers 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[string match BUF* [$master getName]] || [string match INV* [$master getName]]} {
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[leaf_nets $output]
      }
    } elseif {[$master isSequential]} {
      incr registers
    }
  }
  if {$registers} {
    lappend leaves $net
  }
  return $leaves
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

set block [ord::get_db_block]
foreach entry $::forwarded_buffers {
  lassign $entry name master gate
  set port [$block findBTerm $name]
  set pin [[lindex [$port getBPins] 0] getBBox]
  set port_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set port_y [expr {([$pin yMin] + [$pin yMax]) / 2}]

  set nearest ""
  set best 1e12
  foreach leaf [leaf_nets [[$gate findITerm GCLK] getNet]] {
    lassign [[net_driver $leaf] getLocation] x y
    set distance [expr {abs($x - $port_x) + abs($y - $port_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }

  set source [[[net_driver $nearest] findITerm A] getNet]

  # The gate's output net keeps the port's name from synthesis, and a
  # netlist would join it to the port as a second driver.
  set gated [[$gate findITerm GCLK] getNet]
  if {[$gated getName] eq $name} {
    $gated rename ${name}_gated
  }

  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_buffered]
  $port disconnect
  $port connect $net
  [$buffer findITerm A] connect $source
  [$buffer findITerm Y] connect $net
  $buffer setLocation $port_x $port_y
  $buffer setPlacementStatus PLACED
  utl::info FLW 932 "$name buffered from [$source getName], beside [$nearest getName] [format %.1f [expr {$best / double([$block getDbUnitsPerMicron])}]] um from the port"
}
detailed_placement

# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the SDC is read again before timing
# is repaired. ORFS has dropped SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC_FILE)
estimate_parasitics -placement

# transition repair
# A level whose macro views limit the transition at their inputs, as the
# lane's views do at the top (see lane_views.tcl), sets
# CTS_REPAIR_TRANSITIONS, and the limits are met ahead of hold repair.
if {[info exists ::env(CTS_REPAIR_TRANSITIONS)] && $::env(CTS_REPAIR_TRANSITIONS)} {
  repair_design -verbose
  detailed_placement
  estimate_parasitics -placement
}

# hold repair
# Most of it is on shift paths between chain neighbours under different
# gates. With buffers alone it stopped at the buffer limit (RSZ-0060, 4,016
# buffers, -40 ps left), so the kit's delay cells, barred with the other
# *xp* cells, are free for this repair.
unset_dont_use [get_lib_cells */HB*]
# At the stock limit (20% of the cells) the lane's repair stopped with hold
# margin still to gain.
repair_timing_helper -max_buffer_percent 40
detailed_placement
check_placement -verbose
global_connect
