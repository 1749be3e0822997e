# Procedures shared by the top's ECOs: legalize, reroute, antennas, fill, write.

# Location and master of every cell, to find what an ECO adds, moves or
# resizes
proc eco_snapshot {block} {
    set cells [dict create]
    foreach inst [$block getInsts] {
        dict set cells [$inst getName] [list {*}[$inst getLocation] [[$inst getMaster] getName]]
    }
    return $cells
}

# Legalizes the cells that differ from the snapshot, with every other cell
# locked where it stands; returns the changed cells
proc eco_legalize {block before} {
    # An antenna diode that the router placed against a tie cell breaks the
    # tie cell's padding, so it may move as well (its net is routed again)
    set diode_ends [dict create]
    set ties {}
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        set box [$inst getBBox]
        if {$master eq "sky130_fd_sc_hd__diode_2"} {
            dict set diode_ends "[$box yMin] left [$box xMin]" [$inst getName]
            dict set diode_ends "[$box yMin] right [$box xMax]" [$inst getName]
        } elseif {$master eq "sky130_fd_sc_hd__conb_1"} {
            lappend ties $box
        }
    }
    set crowded [dict create]
    foreach box $ties {
        foreach key [list "[$box yMin] left [$box xMax]" "[$box yMin] right [$box xMin]"] {
            if {[dict exists $diode_ends $key]} {
                dict set crowded [dict get $diode_ends $key] 1
            }
        }
    }
    foreach inst [$block getInsts] {
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {[dict exists $before $name] && [dict get $before $name] eq $now && ![dict exists $crowded $name]
                && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
        }
    }
    source $::env(FLOW_DIR)/padding.tcl
    detailed_placement
    set changed {}
    foreach inst [$block getInsts] {
        if {[$inst getPlacementStatus] eq "LOCKED"} {
            $inst setPlacementStatus PLACED
        }
        set name [$inst getName]
        set now [list {*}[$inst getLocation] [[$inst getMaster] getName]]
        if {![dict exists $before $name] || [dict get $before $name] ne $now} {
            lappend changed $inst
        }
    }
    puts "eco_legalize: [llength $changed] cells changed or moved, [dict size $crowded] diodes beside tie cells free to move"
    check_placement -verbose
    return $changed
}

# The router can find a pin of an untouched net without an access point
# once the new wires are in (DRT-1231). The pins go to unreachable_pins.txt,
# and the Makefile runs the step again with their nets routed afresh.
proc eco_unreachable {message} {
    if {[string match *DRT-1231* $message]} {
        set handle [open [file join $::env(LOG_DIR) $::env(RUN_LOG_NAME_STEM).log]]
        set text [read $handle]
        close $handle
        set pins [lsort -unique [lmap {line pin} [regexp -all -inline {Pin (\S+) does not have access point} $text] {set pin}]]
        set handle [open $::env(RESULTS_DIR)/unreachable_pins.txt w]
        puts $handle [join $pins \n]
        close $handle
        puts "eco: [llength $pins] pins without an access point: $pins"
    }
    error $message
}

# Nets of the pins listed in the file ECO_ROUTE_PINS, if given
proc eco_pin_nets {block} {
    set nets {}
    if {![info exists ::env(ECO_ROUTE_PINS)] || ![file exists $::env(ECO_ROUTE_PINS)]} {
        return $nets
    }
    set handle [open $::env(ECO_ROUTE_PINS)]
    foreach pin [split [read $handle] \n] {
        set pin [string trim $pin]
        if {$pin eq ""} continue
        set iterm [$block findITerm $pin]
        if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
            error "eco_route.tcl: $pin (from $::env(ECO_ROUTE_PINS)) is not a connected pin"
        }
        lappend nets [$iterm getNet]
    }
    close $handle
    return $nets
}

# Pins that still break the antenna rule, from check_antennas' report
proc eco_antenna_pins {report} {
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

# Nets of the changed cells, and the extra nets given, lose their wires and
# are routed again; then antennas, fill, and the database as 6_1_fill of
# the ECO's variant, with the constraints file given
proc eco_route {block changed extra_nets sdc} {
    set dbu [$block getDbUnitsPerMicron]
    set touched [dict create]
    foreach inst $changed {
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net ne "NULL" && ![$net isSpecial]} {
                dict set touched [$net getName] $net
            }
        }
    }
    foreach net $extra_nets {
        dict set touched [$net getName] $net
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
    if {[catch {detailed_route {*}$route_args} message]} {
        eco_unreachable $message
    }
    for {set round 0} {$round < 3 && [repair_antennas]} {incr round} {
        detailed_route {*}$route_args
    }
    check_antennas

    # A net that still breaks the rule after repair (diodes are not added
    # twice) gets a buffer beside the gate that it reaches, so that the
    # long wire ends on the buffer's larger gate
    set buffers 0
    for {set round 0} {$round < 2} {incr round} {
        check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
        set pins [eco_antenna_pins $::env(REPORTS_DIR)/eco_antennas.log]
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
    file copy -force $sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
