# Flow copy of constraints/whf_hitfind.sdc: func timing with scan_en left free, so
# that repair buffers its net and fixes hold on the shift paths. test_mode
# stays low: freed, it would time the shift-only reset bypass at the func
# period. The sign-off modes hold both by case analysis.
set ::env(SIGNOFF_MODE) func
source $::env(WHF_SDC)
unset_case_analysis [get_ports scan_en]
