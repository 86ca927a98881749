# Reads the slow corner's Liberty: the flow's list when make run gives it,
# else the kit's SS files of every flavour and CHECK_LIBS.
#
# The clock gates' CLK to GCLK arc holds only while ENA or SE is 1, which
# OpenSTA reads as no edge at all once case analysis holds SE at 1. A copy of
# each library without that condition times the gated flops in scan_shift,
# as sign-off does.

if {[info exists ::env(SLOW_LIB_FILES)]} {
  set slow_libs $::env(SLOW_LIB_FILES)
} else {
  set slow_libs [glob $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/asap7sc7p5t_*_{L,R,SL}VT_SS_*.lib*]
  if {[info exists ::env(CHECK_LIBS)]} {
    lappend slow_libs {*}$::env(CHECK_LIBS)
  }
}

set copies [expr {[info exists ::env(OBJECTS_DIR)] ? $::env(OBJECTS_DIR) : "/tmp/cal_libs.[pid]"}]/liberty
file mkdir $copies
foreach lib $slow_libs {
  if {[string match *.lib $lib]} {
    set channel [open $lib]
    set text [read $channel]
    close $channel
    set lib $copies/[file tail $lib]
    set channel [open $lib w]
    puts -nonewline $channel [string map {{when : "(ENA) + (!ENA * SE)";} {}} $text]
    close $channel
  }
  read_liberty $lib
}
