# port buffers of forwarded clocks
set block [ord::get_db_block]
foreach entry $::forwarded_buffers {
  lassign $entry name master location
  set port [$block findBTerm $name]
  set clock_net [$port getNet]
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master] ${name}_buffer]
  set net [odb::dbNet_create $block ${name}_buffered]
  $port disconnect
  $port connect $net
  [$buffer findITerm A] connect $clock_net
  [$buffer findITerm Y] connect $net
  $buffer setLocation {*}$location
  $buffer setPlacementStatus PLACED
}

# Port budgets count from the mean clock arrival at the port registers, which
# exists only once the tree is built, so the SDC is read again before timing
# is repaired. ORFS has dropped SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(CAL_SDC_FILE)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
