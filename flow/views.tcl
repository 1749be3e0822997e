# Timing views and abstract of the partition for the top, one corner a
# session (CORNERS=slow, fast or typ): with several corners loaded, every
# view gets the slow clock-to-output. Func mode, constraints without drivers.
# VIEWS_STAGE is 6_final (extracted parasitics) but for CI, which takes the
# views from 3_place with estimated parasitics.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(VIEWS_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb

source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} else {
    estimate_parasitics -placement
}

set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
set ::timing_views 1
read_sdc $::env(WHF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]

set corner $::env(CORNERS)
write_timing_model -scene $corner $::env(LEVEL_DIR)/$::env(DESIGN_NAME)_$corner.lib
write_abstract_lef -bloat_occupied_layers $::env(RESULTS_DIR)/$::env(DESIGN_NAME).lef
