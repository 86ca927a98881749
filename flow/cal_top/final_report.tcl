# The top's mesh runs on M8 and M9, which the platform's layer table leaves
# without resistance, and the final report's drop analysis stops on a layer
# without it. The values are those of the platform's extraction rules, in the
# units of the platform's own layer settings.
set_layer_rc -layer M8 -resistance 8.45e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# The L-shaped die gives the notch system-reserved obstructions on every
# layer, which odb refuses to delete (ODB-1111), and the final report
# deletes every obstruction before it writes the DEF. Those are left, and
# the DEF keeps them as the die's outline does.
rename odb::dbObstruction_destroy cal_top_obstruction_destroy
proc odb::dbObstruction_destroy {obstruction} {
  if {![$obstruction isSystemReserved]} {
    cal_top_obstruction_destroy $obstruction
  }
}
