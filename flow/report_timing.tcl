# Slack of a level in one sign-off mode; setup is worst at ss_100C_1v60 and
# hold at ff_n40C_1v95. Parasitics come from placement, from the global
# routes (5_1_grt) or from the final extraction (6_final).
# usage: make -C $FLOW_HOME DESIGN_CONFIG=... run RUN_SCRIPT=flow/report_timing.tcl
#        REPORT_STAGE=3_place REPORT_MODE=func

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
set stage $::env(REPORT_STAGE)
read_db $::env(RESULTS_DIR)/$stage.odb
source $::env(PLATFORM_DIR)/setRC.tcl
if {$stage eq "6_final"} {
    read_spef $::env(RESULTS_DIR)/6_final.spef
} elseif {[regexp {^5_1} $stage]} {
    estimate_parasitics -global_routing
} elseif {[regexp {^[3-9]} $stage]} {
    estimate_parasitics -placement
}

# With a tree, the port budgets count from the registers' mean arrival
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
if {[regexp {^[4-9]} $stage]} {
    set ::clock_tree_built 1
}
read_sdc $::env(WHF_SDC)

puts "stage $stage, mode $::env(REPORT_MODE)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_tns -min
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {fanout cap slew}
report_checks -path_delay min -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
