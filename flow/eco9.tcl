# Hold margin of the routed top's registers that the partitions' outputs
# feed, on the corner parasitics in ECO_RC (flow/extract.tcl at ss, tt and
# ff).
#
# The top times the partitions by their timing views, whose clock to
# output at ff comes from the partition flow's single extraction; flat
# timing of both levels on sign-off's parasitics gives those paths up to
# about 0.045 ns less hold slack than the views do. Each top register whose
# data input a partition output reaches gets ECO9_VIEW_HOLD_MARGIN ns of
# extra hold uncertainty on its clock pin in this session only, and hold is
# then repaired with the margin of the other steps, so that the repair
# delays just those paths. Setup is repaired by sizing, as before.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
foreach name {ECO_BASE ECO_RC ECO9_VIEW_HOLD_MARGIN} {
    if {![info exists ::env($name)]} {
        error "eco9.tcl: $name is not set"
    }
}
if {$::env(CORNERS) ne "slow typ fast"} {
    error "eco9.tcl: needs CORNERS = slow typ fast, not $::env(CORNERS)"
}
set base $::env(ECO_BASE)
read_db $base/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]
foreach {corner file} {slow ss typ tt fast ff} {
    read_spef -corner $corner $::env(ECO_RC)/$file.spef
}
set block [ord::get_db_block]

proc eco9_report {title} {
    puts "eco9: $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
}
eco9_report "before the edits"

# Registers whose data inputs the partitions' outputs reach
set partition_outputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "whf_hitfind"} {
        foreach pin [get_pins -of_objects [get_cells [$inst getName]] -filter "direction==output"] {
            lappend partition_outputs $pin
        }
    }
}
if {![llength $partition_outputs]} {
    error "eco9.tcl: no output pin of a whf_hitfind instance found"
}
set clock_pins [dict create]
foreach end [all_fanout -from $partition_outputs -endpoints_only -flat] {
    set cell [get_cells -quiet -of_objects $end]
    if {$cell eq ""} continue
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {$clock_pin ne "" && ![get_property $cell is_hierarchical]} {
        dict set clock_pins [get_full_name $clock_pin] $clock_pin
    }
}
# On top of the constraints' hold uncertainty of 0.05 ns
set margin $::env(ECO9_VIEW_HOLD_MARGIN)
dict for {name clock_pin} $clock_pins {
    set_clock_uncertainty -hold [expr {0.05 + $margin}] $clock_pin
}
puts "eco9: [llength $partition_outputs] partition outputs reach [dict size $clock_pins] top registers,\
    each timed with $margin ns more hold uncertainty"
eco9_report "with the margin"

set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
eco9_report "after repair, before routing, with the margin"

# Only the changed cells move; their nets are routed again
set changed [eco_legalize $block $before]
eco_route $block $changed [eco_pin_nets $block] $base/6_1_fill.sdc
