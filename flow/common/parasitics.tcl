# parasitics
# A routed database is extracted, an earlier one estimated from placement.
# OpenSTA reads the extraction only through a SPEF file.
set routed 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  set spef $::env(OBJECTS_DIR)/[file rootname [file tail $::env(CHECK_ODB)]].spef
  write_spef $spef
  read_spef $spef
} else {
  estimate_parasitics -placement
}
