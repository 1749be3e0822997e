# whf_hitfind constraints, mode from SIGNOFF_MODE (func or shift)

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    error "whf_hitfind.sdc: set SIGNOFF_MODE to func or shift"
}
switch -- $mode {
    func    { set period 12.475; set scan 0 }
    shift   { set period 50.0;   set scan 1 }
    default { error "whf_hitfind.sdc: unknown mode $mode" }
}

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode pins: func holds scan_en and test_mode low, shift holds both high
# (scan shift with both reset synchronizers bypassed)
set_case_analysis $scan [get_ports scan_en]
set_case_analysis $scan [get_ports test_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# Drivers and loads. The timing views for the top are written without the
# drivers (flow/views.tcl sets timing_views), since write_timing_model would
# count the clock driver into every arc.
if {![info exists ::timing_views]} {
    set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
    set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
}
set_load 0.020 [all_outputs]

# Port budgets
#
# Every partition port has a register on both sides, so a port path is
# clock-to-output in one level, the wire across the top, and setup in the
# other. The longest wire runs from u_hitfind_0's north edge round the west
# end of the bank array to the hub, about 2 mm of repeated met3/met4, which
# we allow 2.6 ns at ss_100C_1v60. The rest of the 12.475 ns period is split
# evenly: (12.475 - 2.6) / 2 = 4.9 ns for each level. The outside of a port
# is then the other level's share plus the wire, 4.9 + 2.6 = 7.5 ns.
# sample_in comes straight from the top's sample_data pins, which have
# 5.0 ns at the top, plus 0.3 ns for the top's input buffer and the short
# wire from the die edge. In shift each level gets half of the 50 ns period.
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set samples [get_ports sample_in*]
set registered_inputs [get_ports {time_now* cfg_valid cfg_addr* cfg_data* hit_ready scan_in* scan_en test_mode}]

if {$mode eq "func"} {
    set_input_delay {*}$outside -max 5.3 $samples
    set_input_delay {*}$outside -max 7.5 $registered_inputs
    set_output_delay {*}$outside -max 7.5 [all_outputs]
    set reset_bound 4.9
} else {
    set_input_delay {*}$outside -max 25.0 $samples
    set_input_delay {*}$outside -max 25.0 $registered_inputs
    set_output_delay {*}$outside -max 25.0 [all_outputs]
    set reset_bound 25.0
}
set_input_delay {*}$outside -min 0.0 $samples
set_input_delay {*}$outside -min 0.0 $registered_inputs
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Reset
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous here: in func it reaches only the partition's reset
# synchronizer, in shift test_mode passes it to every flop. It keeps a
# maximum delay instead of a budget, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
set_false_path -hold -from [get_ports rst_n]
