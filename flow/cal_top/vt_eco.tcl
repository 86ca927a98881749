# libraries and database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_ODB)
source $::env(PLATFORM_DIR)/setRC.tcl

# parasitics and constraints
# The routed nets keep the source variant's extraction, and the SDC is read
# after it, since port budgets count from the mean clock arrival.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC_FILE)
set_propagated_clock [all_clocks]
if {[info exists ::env(DONT_USE_CELLS)]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc report_state {stage} {
  puts "vt_eco $stage"
  report_worst_slack -max
  report_worst_slack -min
  report_tns
  report_checks -path_delay max -group_path_count 20 -format end
  report_checks -path_delay min -group_path_count 5 -format end
}
report_state before

# masters before
set block [ord::get_db_block]
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [$inst getMaster]
}

# threshold swaps
# A cell of another threshold flavour has the same footprint and pins, so
# the routed wires stay as they are and only the GDS is written again. The
# resizer's own swap move crashed on the routed database, so each pass takes
# the failing paths at the slow corner and moves every RVT cell on their
# data path to its LVT twin, until no path fails or no cell is left to swap.
# The nets keep their extraction throughout.
proc faster {master} {
  if {![regsub {_ASAP7_75t_R$} [$master getName] {_ASAP7_75t_L} name]} {
    return ""
  }
  set twin [[ord::get_db] findMaster $name]
  return [expr {$twin eq "NULL" ? "" : $twin}]
}

set margin [expr {$::env(ECO_SETUP_MARGIN) * 1e-12}]
for {set pass 1} {$pass <= $::env(ECO_PASSES)} {incr pass} {
  set ends [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
    -slack_max [sta::time_sta_ui $margin]]
  set swaps 0
  foreach end $ends {
    foreach pin [[$end path] pins] {
      if {![regsub {/[^/]+$} [get_full_name $pin] {} name]} {
        continue
      }
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set twin [faster [$inst getMaster]]
      if {$twin ne ""} {
        $inst swapMaster $twin
        incr swaps
      }
    }
  }
  utl::info FLW 994 "threshold pass $pass: [llength $ends] paths within the margin, $swaps cells swapped"
  if {!$swaps} {
    break
  }
}
report_state after

# every change a swap of flavour
proc stem {name} {
  regsub {_ASAP7_75t_(L|R|SL|SRAM)$} $name {} stem
  return $stem
}
set swapped 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    utl::error FLW 990 "the threshold ECO added $name"
  }
  set before [dict get $masters $name]
  set after [$inst getMaster]
  if {$before eq $after} {
    continue
  }
  if {[stem [$before getName]] ne [stem [$after getName]] || [$before getWidth] != [$after getWidth]} {
    utl::error FLW 991 "$name changed from [$before getName] to [$after getName], not a threshold swap"
  }
  incr swapped
}
if {[llength [$block getInsts]] != [dict size $masters]} {
  utl::error FLW 992 "the threshold ECO removed cells"
}
utl::info FLW 993 "$swapped cells swapped to another threshold flavour"

write_db $::env(RESULTS_DIR)/5_route.odb
