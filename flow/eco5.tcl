# Last ECO of the routed top, on the corner parasitics in ECO_RC
# (flow/extract.tcl at ss, tt and ff): the partitions' clock follows the
# top's registers again, then hold and setup are repaired.
#
# The clock tree stage balanced the partitions' flops (their clk pins plus
# the slow view's insertion delay) to the mean of the top's registers, and
# the port budgets count from that mean too. The ECO steps before this one
# add clock buffers and twins that move the registers' mean later, so the
# partitions' flops come early: their ports lose setup from the top's side
# and hold towards it. As in the clock tree stage, delay buffers at the
# head of the partitions' own tree bring their flops up to within 0.1 ns
# below the registers' mean.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
foreach name {ECO_BASE ECO_RC} {
    if {![info exists ::env($name)]} {
        error "eco5.tcl: $name is not set"
    }
}
if {$::env(CORNERS) ne "slow typ fast"} {
    error "eco5.tcl: needs CORNERS = slow typ fast, not $::env(CORNERS)"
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

proc eco5_report {title} {
    puts "eco5: $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
}
eco5_report "before the edits"

set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

# The partitions' insertion delay: the mean of the slow view's clock tree
# paths
set view [lsearch -inline $::env(SLOW_LIB_FILES) *whf_hitfind_slow.lib]
set channel [open $view]
set text [read $channel]
close $channel
set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
if {![regexp [string map {SIDE min} $pattern] $text -> early]
        || ![regexp [string map {SIDE max} $pattern] $text -> late]} {
    error "eco5.tcl: no clock tree path in $view"
}
set insertion [expr {($early + $late) / 2.0}]

# Latest arrivals over the corners (the slow corner's)
proc eco5_mean {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set register_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*"] -filter "name == CLK"]
set partition_pins [get_pins u_hitfind_*/clk]
if {[llength $partition_pins] != 4} {
    error "eco5.tcl: [llength $partition_pins] partition clk pins, not 4"
}
set registers [eco5_mean $register_pins]
set flops [expr {[eco5_mean $partition_pins] + $insertion}]
puts [format "eco5: registers at %.3f ns, partition flops at %.3f ns (insertion %.3f ns)" $registers $flops $insertion]

# The head of the partitions' tree: the partition clock buffer on the clock
# port's net
set port_net [[$block findBTerm clk] getNet]
set head ""
foreach iterm [$port_net getITerms] {
    if {[$iterm isInputSignal] && [string match partition_* [[$iterm getInst] getName]]} {
        set head [$iterm getInst]
    }
}
if {$head eq ""} {
    error "eco5.tcl: no partition clock buffer on the clock port's net"
}
set added 0
while {$flops < $registers - 0.1 && $added < 4} {
    set name eco5_partition_delay_$added
    set delay [odb::dbInst_create $block [$head getMaster] $name]
    if {$delay eq "NULL"} {
        error "eco5.tcl: cannot create $name"
    }
    lassign [$head getLocation] x y
    $delay setLocation $x $y
    $delay setPlacementStatus PLACED
    [$delay findITerm A] connect $port_net
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType CLOCK
    [$delay findITerm X] connect $out
    [$head findITerm A] disconnect
    [$head findITerm A] connect $out
    set head $delay
    incr added
    set flops [expr {[eco5_mean $partition_pins] + $insertion}]
}
puts [format "eco5: %d partition delay buffers, registers at %.3f ns, partition flops at %.3f ns" $added $registers $flops]
global_connect

eco5_report "after the edits, their new wires not yet extracted"
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
eco5_report "after repair, before routing"

# Only the changed cells move; their nets are routed again
set changed [eco_legalize $block $before]
eco_route $block $changed [eco_pin_nets $block] $base/6_1_fill.sdc
