# Slack of a level in one sign-off mode, with the parasitics estimated from
# placement; setup is worst at ss_100C_1v60 and hold at ff_n40C_1v95.
# usage: make -C $FLOW_HOME DESIGN_CONFIG=... run RUN_SCRIPT=flow/report_timing.tcl
#        REPORT_STAGE=3_place REPORT_MODE=func

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(REPORT_STAGE).odb
set ::env(SIGNOFF_MODE) $::env(REPORT_MODE)
read_sdc $::env(WHF_SDC)
source $::env(PLATFORM_DIR)/setRC.tcl
if {[regexp {^[3-9]} $::env(REPORT_STAGE)]} {
    estimate_parasitics -placement
}

puts "stage $::env(REPORT_STAGE), mode $::env(REPORT_MODE)"
report_worst_slack -max
report_tns -max
report_worst_slack -min
report_checks -path_delay max -scenes slow -group_path_count 3 -format full_clock_expanded
report_check_types -max_slew -max_capacitance -violators
