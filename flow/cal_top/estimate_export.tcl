# Netlist and placement-estimated SPEF of a placed or tree database of the
# top, for flat timing before the top is routed. Clock wires are estimated on
# the layers of CLOCK_RC_LAYERS, as the tree step estimates them, and signal
# wires with the platform's setting. The platform's own clock setting, with
# 2.7 times M5's resistance, put the lanes' core flops 111 ps later at SS
# (mean 771 against 660 ps) and the top's registers later too.
read_db $::env(CHECK_ODB)
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach file $::env(SLOW_LIB_FILES) {
  read_liberty $file
}
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layers $::env(CLOCK_RC_LAYERS)
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
source $::env(SCRIPTS_DIR)/util.tcl
write_verilog -remove_cells [find_physical_only_masters] $::env(EXPORT_NETLIST)
