read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach file $::env(LIB_FILES) {
  read_liberty $file
}
read_verilog $::env(VERILOG_FILES)
link_design $::env(DESIGN_NAME)

initialize_floorplan -die_area {0 0 30 30} -core_area {2 2 28 28} -site $::env(PLACE_SITE)
source $::env(MAKE_TRACKS)
place_pins -hor_layers M4 -ver_layers M5

# cells in rows, 1 um apart
set block [ord::get_db_block]
set unit [$block getDbUnitsPerMicron]
set column 0
set row 0
foreach inst [$block getInsts] {
  $inst setLocation [expr {(3 + $column) * $unit}] [expr {round((2.16 + 1.08 * $row) * $unit)}]
  $inst setPlacementStatus PLACED
  incr column
  if {$column == 20} {
    set column 0
    incr row
  }
}

write_db $::env(CHECK_ODB)
