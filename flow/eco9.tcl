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

# Registers whose data inputs the partitions' outputs reach, through the
# top's logic: a cell with a clock pin (register, latch with CLK, clock
# gate) or a macro ends the search
set front {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock] && [[$inst getMaster] getName] eq "whf_hitfind"} {
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                lappend front [$iterm getNet]
            }
        }
    }
}
if {![llength $front]} {
    error "eco9.tcl: no connected output of a whf_hitfind instance found"
}
set outputs [llength $front]
set clock_pins [dict create]
set seen [dict create]
while {[llength $front]} {
    set next {}
    foreach net $front {
        if {[dict exists $seen [$net getName]]} continue
        dict set seen [$net getName] 1
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [$inst getMaster]
            if {[$master isBlock]} continue
            set clock [$master findMTerm CLK]
            if {$clock ne "NULL"} {
                if {[[$iterm getMTerm] getName] ne "CLK"} {
                    dict set clock_pins [$inst getName]/CLK 1
                }
                continue
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                    lappend next [$output getNet]
                }
            }
        }
    }
    set front $next
}
# On top of the constraints' hold uncertainty of 0.05 ns
set margin $::env(ECO9_VIEW_HOLD_MARGIN)
# Database names carry their brackets escaped, as a pattern needs them
dict for {name -} $clock_pins {
    set pin [get_pins -quiet $name]
    if {[llength $pin] != 1} {
        error "eco9.tcl: clock pin $name is not found in the timing graph"
    }
    set_clock_uncertainty -hold [expr {0.05 + $margin}] $pin
}
puts "eco9: $outputs partition output nets reach [dict size $clock_pins] top registers,\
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
