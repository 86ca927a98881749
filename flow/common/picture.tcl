# Placement picture with the units in colours. PICTURE_GROUPS holds pairs of
# highlight group (0 to 7) and instance name glob, and CORE_CLOCK_GROUP
# the group for every flop on core_clk, drawn last so that it shows on top.

source [file join [file dirname [info script]] clock_root.tcl]
read_db $::env(PICTURE_ODB)

proc draw {} {
  set block [ord::get_db_block]
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Layers/*" visible true
  gui::set_display_controls "Shape Types/Pins" visible true
  gui::set_display_controls "Misc/Scale bar" visible true

  foreach {group pattern} $::env(PICTURE_GROUPS) {
    select -type Inst -name $pattern -highlight $group
  }

  if {[info exists ::env(CORE_CLOCK_GROUP)]} {
    foreach inst [$block getInsts] {
      set clock [$inst findITerm CLK]
      if {[[$inst getMaster] isSequential] && $clock ne "NULL" && [clock_root [$clock getNet]] eq "core_clk"} {
        gui::highlight_inst [$inst getName] $::env(CORE_CLOCK_GROUP)
      }
    }
  }

  gui::fit
  set height [expr {double([[$block getDieArea] dy]) / [$block getDbUnitsPerMicron]}]
  save_image -resolution [expr {$height / 1200}] $::env(PICTURE)
}

# The picture needs the GUI's own event loop, which gui::show starts.
gui::show draw false
