# A global route of a placed database, to judge congestion before the tree.
# The flow's own layer adjustment and layers are used, and the congestion
# report goes beside the database's reports.

read_db $::env(CHECK_ODB)
source $::env(FASTROUTE_TCL)
if {[info exists ::env(PRE_GLOBAL_ROUTE_TCL)] && $::env(PRE_GLOBAL_ROUTE_TCL) ne ""} {
  source $::env(PRE_GLOBAL_ROUTE_TCL)
}
global_route -congestion_iterations $::env(TRIAL_ITERATIONS) -allow_congestion -verbose \
  -congestion_report_file $::env(REPORTS_DIR)/grt_trial_congestion.rpt
