# Timing ECO on the routed top: buffer the drivers over the slew limit,
# repair setup and hold against the extracted parasitics, then reroute only
# what changed.
# Reads ECO_BASE/6_final.odb and .spef, writes 6_1_fill.odb and .sdc of its
# own variant for the flow's final report and GDS.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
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
set before [dict create]
foreach inst [$block getInsts] {
    dict set before [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
}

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

# Only the changed cells may move in legalization
set changed {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    if {![dict exists $before $name] || [dict get $before $name] ne $now} {
        lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}
source $::env(FLOW_DIR)/padding.tcl
detailed_placement
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
    }
}
check_placement -verbose

# Nets of every changed cell lose their wires and are routed again
set touched [dict create]
foreach inst $changed {
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} {
            dict set touched [$net getName] $net
        }
    }
}
dict for {name net} $touched {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
puts "eco: [llength $changed] cells changed, [dict size $touched] nets to route again"
global_route -end_incremental

# Rerouted long nets can break the antenna rule again
set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
    detailed_route {*}$route_args
}
check_antennas

# A net that still breaks the rule after repair (diodes are not added
# twice) gets a buffer beside the gate that it reaches, so that the long
# wire ends on the buffer's larger gate
proc antenna_pins {report} {
    set pins [dict create]
    set pin ""
    set channel [open $report]
    foreach line [split [read $channel] \n] {
        regexp {^\s+Pin:\s+(\S+)} $line -> pin
        if {[string match *VIOLATED* $line]} {
            dict set pins $pin 1
        }
    }
    close $channel
    return [dict keys $pins]
}

set buffers 0
for {set round 0} {$round < 2} {incr round} {
    check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
    set pins [antenna_pins $::env(REPORTS_DIR)/eco_antennas.log]
    if {![llength $pins]} {
        break
    }
    global_route -start_incremental
    set placed [dict create]
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            dict set placed [$inst getName] 1
        }
    }
    set nets {}
    foreach pin $pins {
        set iterm [$block findITerm $pin]
        set net [$iterm getNet]
        set box [$iterm getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
        set name antenna_buffer_$buffers
        insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [$net getName] \
            -load_pins [get_pins $pin] -location [list $x $y] \
            -buffer_name $name -net_name ${name}_out
        incr buffers
        lappend nets $net [$iterm getNet]
        puts "eco: [[$iterm getNet] getName] into $pin"
    }
    detailed_placement
    foreach inst [$block getInsts] {
        if {[dict exists $placed [$inst getName]]} {
            $inst setPlacementStatus PLACED
        }
    }
    foreach net $nets {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
    global_route -end_incremental
    detailed_route {*}$route_args
}
check_antennas

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $base/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc

# Slack from global-route estimates for the changed nets; the final report
# extracts again
estimate_parasitics -global_routing
puts "eco: after repair"
report_worst_slack -max
report_tns -max
report_worst_slack -min
