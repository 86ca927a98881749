source $::env(COMMON_FLOW)/pre_cts.tcl
source [file join [file dirname [info script]] scan_outputs.tcl]

# The tree builder puts SRAMs on the macro tree with the lanes, which clocks
# them well ahead of the engine's flops. Their clock pins are taken off here
# and joined to the nearest leaf of the register tree in post_cts.tcl.
set ::sram_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match fakeram* [[$inst getMaster] getName]]} continue
  set pin [$inst findITerm clk]
  lappend ::sram_clocks [list [$inst getName] [[$pin getNet] getName]]
  $pin disconnect
}
utl::info FLW 951 "[llength $::sram_clocks] SRAM clock pins held out of the tree"

# lane core clock pins
# Left on the gated net, the lanes 650 um away set the insertion of every
# register. They are taken off here and driven by the trunk that
# core_trunk.tcl builds after the register trees.
set ::lane_clocks {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] ne "cal_lane"} continue
  set pin [$inst findITerm core_clk]
  lappend ::lane_clocks [$inst getName]
  $pin disconnect
}
utl::info FLW 954 "[llength $::lane_clocks] lane core clock pins held out of the tree"

# The wrapper's RVT ICGx1 passed the clock with a slew of 170 ps at SS and
# took 90 ps. The gates at the clock's root are the LVT ICGx4, which has the
# same pins.
foreach name {u_clocks/u_core_gate/u_cell u_clocks/u_lms_gate/u_cell} {
  [[ord::get_db_block] findInst $name] swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
}
