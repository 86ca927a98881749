# libraries and database
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners {*}$::env(CORNERS)
foreach corner $::env(CORNERS) {
  foreach file $::env([string toupper $corner]_LIB_FILES) {
    read_liberty -corner $corner $file
  }
}
read_db $::env(ECO_ODB)
# The routed database holds only the flavours that the flow used; SLVT's
# abstract comes from the platform's list, which ASAP7_USE_VT extends, for
# the transition pass.
set lef [lsearch -inline -glob $::env(ADDITIONAL_LEFS) *_SL_1x_*.lef]
if {$lef eq ""} {
  utl::error FLW 979 "no SLVT cell abstract in ADDITIONAL_LEFS; the stage needs ASAP7_USE_VT with SLVT"
}
if {[[ord::get_db] findMaster BUFx2_ASAP7_75t_SL] eq "NULL"} {
  read_lef -library $lef
}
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
# Each pass takes the failing paths at the slow corner and moves every RVT
# cell on their data path to its LVT twin, until no path fails or no cell
# is left to swap (threshold_swaps.tcl).
source [file join [file dirname [info script]] threshold_swaps.tcl]
setup_swaps $::env(ECO_SETUP_MARGIN) $::env(ECO_PASSES) faster 994
report_state "after setup swaps"

# transitions
# A pin over the transition limit less ECO_SLEW_MARGIN percent gets the
# driver of its net swapped to its LVT twin, which drives the same wire
# with a sharper edge, or to its SLVT twin if it is LVT already. The limit
# is the libraries' 320 ps; the routed
# release build missed it by 2.2 ps at one pin behind an RVT buffer. The
# violators are read from the checker's report, and a line that names a
# violation and does not parse stops the stage.
# A driver that is LVT already gets its SLVT twin: in run H, two pins stayed
# over their limits behind LVT buffers after the RVT swaps, one at 381 ps
# behind a BUFx3 that drives 189 um of wire. Only these drivers, and the
# clock ECO's cells, become SLVT, so the share stays far under its limit.
set slew_limit [expr {320.0 * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $slew_limit [current_design]
for {set pass 1} {$pass <= 3} {incr pass} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {![string match {*VIOLATED*} $line]} {
      continue
    }
    if {![regexp {^\s*(\S+)(?:\s+\([^)]*\))?\s+-?[0-9.]+\s+-?[0-9.]+\s+-?[0-9.]+\s+\(VIOLATED\)\s*$} $line -> pin]} {
      utl::error FLW 996 "unparsed transition report line: $line"
    }
    lappend pins $pin
  }
  set swaps 0
  foreach pin [lsort -unique $pins] {
    set net [get_nets -of_objects [get_pins $pin]]
    foreach driver [get_pins -of_objects $net -filter "direction == output"] {
      regsub {/[^/]+$} [get_full_name $driver] {} name
      set inst [$block findInst $name]
      if {$inst eq "NULL"} {
        continue
      }
      set twin [sharper [$inst getMaster]]
      if {$twin ne ""} {
        $inst swapMaster $twin
        incr swaps
      }
    }
  }
  utl::info FLW 997 "transition pass $pass: [llength [lsort -unique $pins]] pins over [format %.1f $slew_limit] ps, $swaps drivers swapped"
  if {!$swaps} {
    break
  }
}
report_state after
report_check_types -max_slew -violators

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
