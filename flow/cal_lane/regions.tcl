# Core-clock band. Every register and clock gate on core_clk is fenced into
# a band along the top edge, under the core-side pins, so that the core tree
# stays short and its lane flops arrive within the skew allowed against the
# top's. Plain placement pulled the weight staging flops down to the weight
# bank. OpenROAD treats the region as a fence: only its members are placed
# in it, and the clock and repair buffers that they need sit just below.

source $::env(COMMON_FLOW)/clock_root.tcl

set block [ord::get_db_block]
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set band_height [expr {round($::env(CORE_BAND_HEIGHT) * $dbu)}]

set region [odb::dbRegion_create $block core_band]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region [$core xMin] [expr {[$core yMax] - $band_height}] [$core xMax] [$core yMax]
set group [odb::dbGroup_create $region core_band]

set members 0
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {[[$inst getMaster] isSequential] && $clock ne "NULL" && [clock_root [$clock getNet]] eq "core_clk"} {
    $group addInst $inst
    incr members
  }
}
utl::info FLW 921 "$members core_clk registers and gates fenced into the top [format %.2f $::env(CORE_BAND_HEIGHT)] um"
