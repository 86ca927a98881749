# Lane grid: M1 and M2 rails, M5 straps, with the supply pins on the M5
# straps. The top joins them from its M6 straps, so nothing is drawn above M5.

source $::env(COMMON_FLOW)/supply.tcl

define_pdn_grid -name lane -voltage_domains {CORE} -pins {M5}
add_pdn_stripe -grid lane -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid lane -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_connect -grid lane -layers {M1 M2}
add_pdn_connect -grid lane -layers {M2 M5}
