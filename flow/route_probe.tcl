# Global route of a placed level, before its clock tree, to see congestion
# early (bank channels, partition edges, the hub). Writes the overflowing
# gcells to REPORTS_DIR/route_probe.rpt; the database is not kept.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
source $::env(PLATFORM_DIR)/fastroute.tcl
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route -congestion_iterations 10 -allow_congestion -verbose \
    -congestion_report_file $::env(REPORTS_DIR)/route_probe.rpt
