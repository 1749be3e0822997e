# whf_top constraints, mode from SIGNOFF_MODE (func or shift)

if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} else {
    error "whf_top.sdc: set SIGNOFF_MODE to func or shift"
}
switch -- $mode {
    func    { set period 12.475; set scan 0 }
    shift   { set period 50.0;   set scan 1 }
    default { error "whf_top.sdc: unknown mode $mode" }
}

# Clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 0.40 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Mode pins: func holds scan_en and test_mode low, shift holds both high
# (scan shift with both reset synchronizers bypassed)
set_case_analysis $scan [get_ports scan_en]
set_case_analysis $scan [get_ports test_mode]

# Partition outputs: hit_data[30:28] hold the top bits of the partition's
# local wire index, which stays below WIRES = 8, so they are tied low inside
# every partition and its Liberty view has no arc for them
set_case_analysis 0 [get_pins {u_hitfind_*/hit_data[28] u_hitfind_*/hit_data[29] u_hitfind_*/hit_data[30]}]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM has a typical view only, so its own delays get 10%
set sram [get_lib_cells */sky130_sram_1kbyte_1rw1r_32x256_8]
set_timing_derate -early -cell_delay 0.90 $sram
set_timing_derate -late -cell_delay 1.10 $sram

# Slew limit, which also stands in for the SRAM's 0.04 ns pin limit
set_max_transition 1.0 [current_design]

# Drivers and loads
set_driving_cell -lib_cell sky130_fd_sc_hd__clkbuf_8 -pin X [get_ports clk]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [all_inputs -no_clocks]
set_load 0.020 [all_outputs]

# Port budgets (the specification's)
source /opt/signoff/sdc.tcl
set outside [at_mean_arrival clk]
set samples [get_ports sample_data*]
set north_in [get_ports {fcmd_* l1a_*}]
set readout_in [get_ports ro_ready]
set west_in [get_ports {scan_in* scan_en test_mode}]

if {$mode eq "func"} {
    set_input_delay {*}$outside -max 5.0 $samples
    set_input_delay {*}$outside -max 5.6 $north_in
    set_input_delay {*}$outside -max 6.2 $readout_in
    set_input_delay {*}$outside -max 6.2 $west_in
    set_output_delay {*}$outside -max 6.2 [all_outputs]
    set reset_bound 6.2
} else {
    set_input_delay {*}$outside -max 20.0 [concat $samples $north_in $readout_in $west_in]
    set_output_delay {*}$outside -max 20.0 [all_outputs]
    set reset_bound 25.0
}
set_input_delay {*}$outside -min 0.0 [concat $samples $north_in $readout_in $west_in]
set_output_delay {*}$outside -min 0.0 [all_outputs]

# Reset
set_input_delay {*}$outside 0.0 [get_ports rst_n]
# rst_n is asynchronous: in func it reaches only the top's reset
# synchronizer, in shift test_mode passes it to every flop of both levels.
# It keeps a maximum delay instead of a budget, and it has no hold check.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $reset_bound
set_false_path -hold -from [get_ports rst_n]
