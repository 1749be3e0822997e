# test_mode is held low by case analysis in the flow's constraints, so
# STA sees a constant and repair_design leaves its net alone: on the routed
# top it drove 100 pins across the die at up to 6.0 ns of slew. Lift the
# case for the resize step's repair_design, which then buffers the net like
# any other; flow/whf_top/post_resize.tcl sets it again.
unset_case_analysis [get_ports test_mode]
puts "pre_resize.tcl: case analysis on test_mode lifted for repair_design"
