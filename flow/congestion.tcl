# Global-route congestion map of a level: the level's global route is run
# again on its final placement, and the router's congestion heat map is
# drawn over the macros and cells (LEVEL_DIR/congestion.png) and written
# gcell by gcell (LEVEL_DIR/congestion.csv). Needs QT_QPA_PLATFORM=offscreen.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_1_grt.odb 5_1_grt.sdc
source $::env(FASTROUTE_TCL)
source $::env(PRE_GLOBAL_ROUTE_TCL)
global_route {*}$::env(GLOBAL_ROUTE_ARGS)

set width [ord::dbu_to_microns [[[ord::get_db_block] getBBox] getDX]]
set ::congestion_resolution [expr {$width / $::env(PICTURE_WIDTH)}]
gui::show {
    gui::dump_heatmap Routing $::env(LEVEL_DIR)/congestion.csv
    gui::fit
    gui::set_display_controls "*" visible false
    gui::set_display_controls "Instances/Macro" visible true
    gui::set_display_controls "Misc/Scale bar" visible true
    gui::set_display_controls "Heat Maps/Routing Congestion" visible true
    gui::set_heatmap Routing ShowLegend 1
    save_image -resolution $::congestion_resolution $::env(LEVEL_DIR)/congestion.png
} false
