# Replaces every plain flop by its scan twin. ASAP7 has scan flops only
# without reset and with QN, so the flops with an asynchronous reset (reset
# synchronizers, divider enables) stay plain and off the chains. SI is left
# open here and connected by scan_stitch.tcl once the cells have places.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_enable] getNet]

set swapped 0
foreach inst [$block getInsts] {
  set flop [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $flop -> size flavour]} {
    continue
  }
  set scan [$db findMaster SDFHx${size}_ASAP7_75t_$flavour]
  if {$scan eq "NULL"} {
    utl::error FLW 901 "no scan flop for $flop"
  }

  # The scan flop has two more pins, so it replaces the flop under its name.
  set name [$inst getName]
  set nets [lmap pin {CLK D QN} {[$inst findITerm $pin] getNet}]
  $inst rename "${name}_plain"
  set twin [odb::dbInst_create $block $scan $name]
  foreach pin {CLK D QN} net $nets {
    if {$net ne "NULL"} {
      [$twin findITerm $pin] connect $net
    }
  }
  [$twin findITerm SE] connect $scan_enable
  odb::dbInst_destroy $inst
  incr swapped
}
utl::info FLW 903 "$swapped flops swapped to scan flops"
