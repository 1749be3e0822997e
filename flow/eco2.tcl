# Second timing ECO of the routed top, on the corner parasitics in ECO_RC (flow/extract.tcl).
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set base $::env(ECO_BASE)
read_db $base/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(ECO_RC)/ss.spef
read_spef -corner fast $::env(ECO_RC)/ff.spef
puts "eco2: before repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min

set block [ord::get_db_block]
set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

# Setup by sizing only, as in the first ECO (rebuffering needs trees from
# global routes that the routed database no longer matches). The margin
# covers the resized cells' rerouted nets, which this session times
# without their new wires.
repair_timing -setup -setup_margin 0.10 -repair_tns 100 -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose

# Hold at ff
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose

puts "eco2: after repair, before routing"
report_worst_slack -max
report_tns -max
report_worst_slack -min

# Only the changed cells move; their nets are routed again
set changed [eco_legalize $block $before]
eco_route $block $changed [eco_pin_nets $block] $base/6_1_fill.sdc
