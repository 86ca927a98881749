source $::env(COMMON_FLOW)/pre_cts.tcl
source $::env(COMMON_FLOW)/clock_root.tcl

# The wrapper's RVT ICGx1 took 63 ps at SS at the lane clock's gate and
# about 32 ps at each slice and entry gate, and the deepest branch passes
# two of them. Every gate on the lane clock is the LVT ICGx4, which has the
# same pins.
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_R" && [clock_root [[$inst findITerm CLK] getNet]] eq "lane_clk"} {
    $inst swapMaster [[ord::get_db] findMaster ICGx4_ASAP7_75t_L]
  }
}
