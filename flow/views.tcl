# Timing views and abstract of the routed partition for the top, one corner
# a session (CORNERS=slow, fast or typ): with several corners loaded, every
# view gets the slow clock-to-output. Func mode, extracted parasitics,
# constraints without drivers.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/6_final.odb

source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(RESULTS_DIR)/6_final.spef

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(WHF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(LEVEL_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
