# TRIAL ROUTE
# A global route of the placed design, before the clock tree, for the overflow and the tightest areas. The
# database is not written back.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/placed_congestion.rpt -verbose
