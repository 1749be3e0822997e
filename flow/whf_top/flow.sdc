# Flow copy of constraints/whf_top.sdc: func timing with scan_en left free, so
# that repair buffers its net and fixes hold on the shift paths. test_mode
# stays low: freed, it would time the shift-only reset bypass at the func
# period. The sign-off modes hold both by case analysis.
set ::env(SIGNOFF_MODE) func
source $::env(WHF_SDC)
unset_case_analysis [get_ports scan_en]

# scan_en is constant in both sign-off modes and changes only between shift
# and capture, so its own paths get no check here. Timed at the func period,
# its 3.5 mm tree to the clock gates and partitions took repair's effort
# away from the functional paths.
set_false_path -from [get_ports scan_en]
