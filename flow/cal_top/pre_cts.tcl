source $::env(COMMON_FLOW)/pre_cts.tcl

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
