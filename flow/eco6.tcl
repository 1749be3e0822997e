# Port registers of the routed top near the mean clock arrival, on the
# corner parasitics in ECO_RC (flow/extract.tcl at ss, tt and ff).
#
# The port budgets count from the mean clock arrival at the registers, and
# sign-off holds each register on a port path within 0.5 ns of that mean
# (3% of the period or 500 ps with macros) at every corner. The ECO steps
# before this one moved the mean later by 0.1 to 0.2 ns, which left
# registers that were early already beyond that. Each port register more
# than ECO6_PORT_SKEW early at ss gets clock buffers ahead of its clock pin,
# one for each ECO3_DELAY_STEP of the excess, when what it launches has the
# room. Hold and setup are then repaired as in the other steps.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
foreach name {ECO_BASE ECO_RC ECO6_PORT_SKEW ECO3_DELAY_STEP} {
    if {![info exists ::env($name)]} {
        error "eco6.tcl: $name is not set"
    }
}
if {$::env(CORNERS) ne "slow typ fast"} {
    error "eco6.tcl: needs CORNERS = slow typ fast, not $::env(CORNERS)"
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
set dbu [$block getDbUnitsPerMicron]

proc eco6_report {title} {
    puts "eco6: $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
}
eco6_report "before the edits"

set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

# Registers on port paths: the ends of paths from the inputs, the starts
# of paths to the outputs
set registers [dict create]
set inputs [all_inputs -no_clocks]
foreach end [sta::find_timing_paths -from $inputs -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    dict set registers [get_full_name [get_cells -of_objects [$end pin]]] 1
}
foreach end [sta::find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint] {
    set start [lindex [[$end path] pins] end]
    if {![$start is_top_level_port]} {
        dict set registers [get_full_name [get_cells -of_objects $start]] 1
    }
}

# Arrivals and their means per corner as the constraints' helper measures
# them for the port budgets (the registers that it counts, each at the
# middle of its early and late arrival)
lassign [::clock_arrival::measure clk] clock_name arrivals means
set early_by [dict create]
dict for {pin corners} $arrivals {
    set name [get_full_name [get_cells -of_objects $pin]]
    if {![dict exists $registers $name]} continue
    set worst 0.0
    dict for {corner time} $corners {
        set worst [expr {max($worst, ([dict get $means $corner] - $time) * 1e9)}]
    }
    dict set early_by $name [list $pin $worst]
}
set mean [expr {[dict get $means slow] * 1e9}]
set limit $::env(ECO6_PORT_SKEW)
set step $::env(ECO3_DELAY_STEP)
set buffers 0
dict for {name entry} $early_by {
    lassign $entry clock_pin early
    set cell [get_cells -of_objects $clock_pin]
    if {$early <= $limit} continue
    set count [expr {int(ceil(($early - $limit) / $step))}]
    set room 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && [string is double $slack] && $slack < $room} {
            set room $slack
        }
    }
    if {$room < 0.1 + 2.0 * $count * $step} {
        puts [format "eco6: %s clocked %.3f ns before the mean; what it launches has %.3f ns, too little for %d buffers" \
            $name $early $room $count]
        continue
    }
    set iterm [sta::sta_to_db_pin $clock_pin]
    lassign [[$iterm getInst] getLocation] x y
    for {set i 0} {$i < $count} {incr i} {
        set buffer_name eco6_port_delay_$buffers
        set buffer [odb::dbInst_create $block [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16] $buffer_name]
        if {$buffer eq "NULL"} {
            error "eco6.tcl: cannot create $buffer_name"
        }
        $buffer setLocation $x $y
        $buffer setPlacementStatus PLACED
        [$buffer findITerm A] connect [$iterm getNet]
        set out [odb::dbNet_create $block ${buffer_name}_out]
        $out setSigType CLOCK
        [$buffer findITerm X] connect $out
        $iterm disconnect
        $iterm connect $out
        incr buffers
    }
    puts [format "eco6: %s clocked %.3f ns before the mean (%.3f ns): %d clock buffers (what it launches has %.3f ns)" \
        $name $early $mean $count $room]
}
puts "eco6: [dict size $early_by] port registers timed against the mean, $buffers clock buffers"
global_connect

eco6_report "after the edits, their new wires not yet extracted"
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
eco6_report "after repair, before routing"

# Only the changed cells move; their nets are routed again
set changed [eco_legalize $block $before]
eco_route $block $changed [eco_pin_nets $block] $base/6_1_fill.sdc
