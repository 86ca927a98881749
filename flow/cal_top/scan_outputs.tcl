# scan output gates
# Outside scan_shift the chain ends still toggle, and a lane 700 um from the
# ports set the output timing of its chain in func. Each scan_out port is
# therefore taken through an AND with scan_enable beside the port, which
# holds the port low in func, as the RTL ties it. A buffer beside the port
# drives it, as every other port has, so that the gate's pin never meets the
# port's load and the port's wire alone.
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]
set gate_master [[ord::get_db] findMaster AND2x2_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set enable [[$block findBTerm scan_enable] getNet]
set gated 0
foreach port [$block getBTerms] {
  if {![string match {scan_out\[*\]} [$port getName]]} continue
  set port_net [$port getNet]
  set chain [odb::dbNet_create $block "[$port getName]_chain"]
  foreach iterm [$port_net getITerms] {
    $iterm disconnect
    $iterm connect $chain
  }
  regexp {\[([0-9]+)\]} [$port getName] -> index
  set gated_net [odb::dbNet_create $block "[$port getName]_gated"]
  set gate [odb::dbInst_create $block $gate_master scan_out_gate_$index]
  [$gate findITerm A] connect $chain
  [$gate findITerm B] connect $enable
  [$gate findITerm Y] connect $gated_net
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$index]
  [$buffer findITerm A] connect $gated_net
  [$buffer findITerm Y] connect $port_net
  set box [[lindex [$port getBPins] 0] getBBox]
  foreach inst [list $buffer $gate] offset {2 4} {
    [$inst findITerm VDD] connect [$block findNet VDD]
    [$inst findITerm VSS] connect [$block findNet VSS]
    $inst setLocation [expr {[$box xMax] + $offset * $units}] [$box yMin]
    $inst setPlacementStatus PLACED
  }
  incr gated
}
if {!$gated} {
  utl::error FLW 975 "no scan_out port found"
}
utl::info FLW 976 "$gated scan_out ports gated by scan_enable and buffered"
