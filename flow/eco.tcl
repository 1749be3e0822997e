# Timing ECO on the routed top: buffer the drivers over the slew limit,
# repair setup and hold against the extracted parasitics, then reroute only
# what changed.
# Reads ECO_BASE/6_final.odb and .spef, writes 6_1_fill.odb and .sdc of its
# own variant for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set base $::env(ECO_BASE)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

# Constraints with the tree built
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach corner {slow fast} {
    read_spef -corner $corner $base/6_final.spef
}
puts "eco: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Drivers over the slew limit on the extracted parasitics, which the
# repair below does not see on its own estimates: in T7b, xor2_1 cells of
# the crossbar's input buffers drove four flops each at 2.0 ns
sta::redirect_string_begin
report_check_types -max_slew -violators
set text [sta::redirect_string_end]
set slow_nets [dict create]
foreach line [split $text \n] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} continue
    set pin [get_pins -quiet [string map [list \[ \\\[ \] \\\]] $name]]
    if {$pin eq "" || [get_property $pin direction] ne "output"} continue
    dict set slow_nets [get_full_name [get_nets -of_objects $pin]] $pin
}

# Cells as they stand, to find what the repair adds, moves or resizes
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [eco_snapshot $block]

# Slew and capacitance first: after routing, the input buffers' data nets
# of the crossbar (value[37], four flops and the gate enables behind them)
# reached 2.0 ns of slew at ss (T7)
remove_fillers
global_route -start_incremental
if {[catch {repair_design -slew_margin 20 -cap_margin 20 -match_cell_footprint -verbose} message]} {
    puts "eco: repair_design stopped: $message"
}

# A buf_8 beside each slow driver takes its wire
set slew_buffers 0
dict for {net pin} $slow_nets {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sky130_fd_sc_hd__buf_8 -net [get_nets -of_objects $pin] \
        -location [list [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]] \
        -buffer_name eco_slew_$slew_buffers -net_name eco_slew_${slew_buffers}_out
    incr slew_buffers
}
puts "eco: $slew_buffers slow drivers buffered"

# Setup by sizing only: rebuffering needs trees from the global routes,
# which the routed database no longer matches (RSZ-0074). Pins are not
# swapped, since a swap would leave the old wires on the cell. The setup
# margin covers the gap between the flow's extraction, which both corners
# read here, and sign-off's slow-corner extraction: on T7 the flow gave
# +0.05 ns where sign-off gave -0.29 ns on the same clock-gate enables.
repair_timing -setup -setup_margin 0.40 -repair_tns 100 -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.05 -match_cell_footprint -verbose

# Only the changed cells move; their nets are routed again
set changed [eco_legalize $block $before]
eco_route $block $changed [eco_pin_nets $block] $base/6_final.sdc

# Slack from global-route estimates for the changed nets; the final report
# extracts again
estimate_parasitics -global_routing
puts "eco: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
