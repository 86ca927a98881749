# threshold swaps on timing paths of the routed top, shared by the
# threshold ECO (vt_eco.tcl) and the clock ECO (clock_eco.tcl)
# A cell of another threshold flavour has the same footprint and pins, so
# the routed wires stay as they are and only the GDS is written again. The
# resizer's own swap move crashed on the routed database, so these
# procedures walk the failing paths themselves. The nets keep their
# extraction throughout.

# the LVT twin of an RVT master, or ""
proc faster {master} {
  if {![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# the LVT twin of an RVT master, the SLVT twin of an LVT one, or ""
proc sharper {master} {
  set twin [faster $master]
  if {$twin ne ""} {
    return $twin
  }
  if {![regsub {_ASAP7_75t_L$} [$master getName] {_ASAP7_75t_SL} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

# 1 when a cell of the pin drives part of a clock network
# A path's pins run from its endpoint back through the launch register to
# the clock's source, so the clock buffers, gates and delay chains of the
# launch clock are on every path, and an ICG's enable is the endpoint of
# the paths into it. None of them may be swapped here: it would move clock
# arrivals, which the clock ECO sets. The launch and capture registers
# drive no clock and may be swapped.
proc drives_clock {pin} {
  foreach out [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] {
    if {[sta::is_clock $out]} {
      return 1
    }
  }
  return 0
}

# cells on the data paths of the worst path to each endpoint whose slack
# is under margin_ps, of the kind given (max for setup, min for hold),
# as a list of instance names without repeats, clock cells left out
proc path_cells {kind margin_ps} {
  set block [ord::get_db_block]
  set ends [find_timing_paths -path_delay $kind -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui [expr {$margin_ps * 1e-12}]]]
  set names {}
  set clock_cells {}
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![regsub {/[^/]+$} [get_full_name $pin] {} name]} {
        continue
      }
      if {[dict exists $names $name] || [dict exists $clock_cells $name] || [$block findInst $name] eq "NULL"} {
        continue
      }
      if {[drives_clock $pin]} {
        dict set clock_cells $name 1
      } else {
        dict set names $name 1
      }
    }
  }
  return [list [llength $ends] [dict keys $names]]
}

# Each pass takes the paths under margin_ps at the slow corner and gives
# every cell on their data paths the master that twin_proc returns, until
# no path is under the margin or no cell is left to swap. Cells named in
# the dict frozen are left alone. Returns a dict of each swapped instance's
# name and its master before the first swap.
proc setup_swaps {margin_ps passes twin_proc id {frozen {}}} {
  set block [ord::get_db_block]
  set originals {}
  for {set pass 1} {$pass <= $passes} {incr pass} {
    lassign [path_cells max $margin_ps] paths names
    set swaps 0
    foreach name $names {
      if {[dict exists $frozen $name]} {
        continue
      }
      set inst [$block findInst $name]
      set master [$inst getMaster]
      set twin [$twin_proc $master]
      if {$twin ne ""} {
        if {![dict exists $originals $name]} {
          dict set originals $name $master
        }
        $inst swapMaster $twin
        incr swaps
      }
    }
    utl::info FLW $id "threshold pass $pass: $paths paths within the margin, $swaps cells swapped"
    if {!$swaps} {
      break
    }
  }
  return $originals
}
