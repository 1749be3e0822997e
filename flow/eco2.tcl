# Second timing ECO on the routed top, against parasitics extracted the way
# the sign-off run extracts them (flow/extract.tcl: the kit's rules for
# each corner and its via resistances), after the clock leaves are
# mended (flow/eco_clock.tcl). The first ECO (flow/eco.tcl) read the
# flow's own extraction, which gave about 0.3 ns more setup slack at ss
# than sign-off on the clock-gate enables (T7d: +0.30 ns in the flow,
# -0.004 ns at sign-off).
#
# Setup at ss by sizing, hold at ff, then only the changed cells move and
# only the touched nets are routed again.
#
# Reads ECO_BASE/6_1_fill.odb and the corner parasitics ECO_RC/ss.spef and
# ECO_RC/ff.spef; writes 6_1_fill.odb and .sdc of its own variant for the
# flow's final report and GDS.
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
eco_route $block $changed {} $base/6_1_fill.sdc
