# Hand-off views of one routed level: the abstract (VIEW_ABSTRACT) and, when
# VIEW_LIBS is given, the timing model of one corner (VIEW_CORNER) in func,
# with the level's extracted parasitics. The make target runs one session a
# corner, because with several corners loaded the fast model would take the
# slow clock-to-output.

read_db $::env(VIEW_DATABASE)
set design [[ord::get_db_block] getName]

if {[info exists ::env(VIEW_ABSTRACT)] && $::env(VIEW_ABSTRACT) ne ""} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_ABSTRACT)
  puts "handoff_views: $design abstract in [file tail $::env(VIEW_ABSTRACT)]"
}
if {![info exists ::env(VIEW_LIBS)] || $::env(VIEW_LIBS) eq ""} {
  exit
}

source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_spef $::env(VIEW_SPEF)

# The clock ports are left undriven (clock_port_drive.tcl).
set ::SIGNOFF_MODE func
source [file join [file dirname [info script]] clock_port_drive.tcl]
rename set_driving_cell sdc_set_driving_cell
rename model_set_driving_cell set_driving_cell

# A model made with a clock defined on an output port gives that port an
# arc from itself. Such a clock is moved to the pin that drives the port,
# so that the port keeps its arc from the clock input.
rename create_generated_clock level_create_generated_clock
proc create_generated_clock {args} {
  set target [lindex $args end]
  set ports [get_ports -quiet [get_full_name $target]]
  if {[llength $ports] == 1 && [get_property $ports direction] eq "output"} {
    set net [[[ord::get_db_block] findBTerm [get_full_name $ports]] getNet]
    set drivers [get_pins -quiet -of_objects [get_nets [$net getName]] -filter "direction==output"]
    if {[llength $drivers] == 1} {
      set target $drivers
    }
  }
  level_create_generated_clock {*}[lrange $args 0 end-1] $target
}
read_sdc $::env(VIEW_SDC)
rename set_driving_cell {}
rename sdc_set_driving_cell set_driving_cell
rename create_generated_clock {}
rename level_create_generated_clock create_generated_clock

set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(VIEW_CORNER)
set model $::env(VIEW_DIR)/${design}_$corner.lib
write_timing_model -library_name ${design}_$corner -cell_name $design $model
puts "handoff_views: $design timing model of the $corner corner in [file tail $model]"
