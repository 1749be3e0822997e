# Clock nets of the routed top that a data buffer drives, split among clock
# buffers near their sinks.
#
# The first ECO step (flow/eco.tcl) puts a buf_8 beside each driver over
# the slew limit, and the steps after it give clock twins only to nets that
# a clock buffer drives. A buf_8 that lands in the clock tree thus stays,
# with every sink of the net it took. Here each such buffer becomes a
# clkbuf_16 and keeps the group of sinks nearest to it; the other groups
# get a clkbuf_16 each at their centre, fed from the buffer's input net.
# Sinks are grouped by k-means on their locations, with the fewest groups
# whose sinks all lie within ECO7_GROUP_RADIUS um (Manhattan) of their
# centre. Antenna diodes stay on the buffer's net.
#
# The sinks' latency changes and the new wires are not extracted in this
# session, so timing is repaired in the next step, on this layout's own
# extraction. Reads ECO_BASE/6_1_fill.odb, writes 6_1_fill.odb of its own
# variant.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
foreach name {ECO_BASE ECO7_GROUP_RADIUS} {
    if {![info exists ::env($name)]} {
        error "eco7.tcl: $name is not set"
    }
}
set base $::env(ECO_BASE)
read_db $base/6_1_fill.odb
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set radius [expr {$::env(ECO7_GROUP_RADIUS) * $dbu}]
set clock_master [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
if {$clock_master eq "NULL"} {
    error "eco7.tcl: sky130_fd_sc_hd__clkbuf_16 is not in the libraries"
}

proc eco7_centre {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# The nets of the clock network: from the clocks' source ports down
# through buffers, inverters and clock gates
proc eco7_clock_nets {block} {
    set nets [dict create]
    set front {}
    foreach clock [all_clocks] {
        foreach source [get_property $clock sources] {
            set bterm [$block findBTerm [get_full_name $source]]
            if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
                error "eco7.tcl: clock source [get_full_name $source] is not a connected port"
            }
            lappend front [$bterm getNet]
        }
    }
    while {[llength $front]} {
        set next {}
        foreach net $front {
            if {[dict exists $nets [$net getName]]} continue
            dict set nets [$net getName] $net
            foreach iterm [$net getITerms] {
                if {![$iterm isInputSignal]} continue
                set inst [$iterm getInst]
                set master [[$inst getMaster] getName]
                if {[regexp {__(clk)?(buf|inv)_[0-9]+$} $master]
                        || ([string match *dlclkp* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set front $next
    }
    return $nets
}

# k-means from the given first centres, in database units; returns the
# groups (lists of indices into points) and their centres
proc eco7_kmeans {points centres} {
    for {set round 0} {$round < 50} {incr round} {
        set groups [lrepeat [llength $centres] {}]
        set index 0
        foreach point $points {
            lassign $point x y
            set best 0
            set best_distance 1e18
            set k 0
            foreach centre $centres {
                lassign $centre cx cy
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance < $best_distance} {
                    set best $k
                    set best_distance $distance
                }
                incr k
            }
            lset groups $best [concat [lindex $groups $best] $index]
            incr index
        }
        set moved {}
        set k 0
        foreach group $groups {
            if {![llength $group]} {
                lappend moved [lindex $centres $k]
            } else {
                set sx 0
                set sy 0
                foreach i $group {
                    lassign [lindex $points $i] x y
                    set sx [expr {$sx + $x}]
                    set sy [expr {$sy + $y}]
                }
                lappend moved [list [expr {round($sx / double([llength $group]))}] [expr {round($sy / double([llength $group]))}]]
            }
            incr k
        }
        if {$moved eq $centres} break
        set centres $moved
    }
    return [list $groups $centres]
}

# The fewest groups whose points all lie within the radius of their centre;
# the first centre is the point nearest to (x0, y0), each next one the
# point farthest from the centres so far
proc eco7_groups {points x0 y0 radius} {
    set first 0
    set best 1e18
    set index 0
    foreach point $points {
        lassign $point x y
        if {abs($x - $x0) + abs($y - $y0) < $best} {
            set best [expr {abs($x - $x0) + abs($y - $y0)}]
            set first $index
        }
        incr index
    }
    set seeds [list [lindex $points $first]]
    while {1} {
        lassign [eco7_kmeans $points $seeds] groups centres
        set worst 0
        set worst_point ""
        foreach group $groups centre $centres {
            lassign $centre cx cy
            foreach i $group {
                lassign [lindex $points $i] x y
                set distance [expr {abs($x - $cx) + abs($y - $cy)}]
                if {$distance > $worst} {
                    set worst $distance
                    set worst_point [lindex $points $i]
                }
            }
        }
        if {$worst <= $radius || [llength $seeds] >= [llength $points]} {
            return [list $groups $centres]
        }
        lappend seeds $worst_point
    }
}

set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

set clock_nets [eco7_clock_nets $block]
puts "eco7: [dict size $clock_nets] nets in the clock network"
set splits 0
set drivers 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {__buf_[0-9]+$} $master]} continue
    set out [$inst findITerm X]
    set in [$inst findITerm A]
    if {$out eq "NULL" || $in eq "NULL" || [$out getNet] eq "NULL"} continue
    set net [$out getNet]
    if {![dict exists $clock_nets [$net getName]]} continue
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lappend sinks $iterm
        }
    }
    if {![llength $sinks]} continue

    set points [lmap iterm $sinks {eco7_centre [$iterm getInst]}]
    lassign [eco7_centre $inst] x0 y0
    lassign [eco7_groups $points $x0 $y0 $radius] groups centres
    # The buffer keeps the group whose centre is nearest to it
    set own 0
    set best 1e18
    set k 0
    foreach centre $centres {
        lassign $centre cx cy
        if {abs($cx - $x0) + abs($cy - $y0) < $best} {
            set best [expr {abs($cx - $x0) + abs($cy - $y0)}]
            set own $k
        }
        incr k
    }
    set name [$inst getName]
    $inst swapMaster $clock_master
    lassign [lindex $centres $own] cx cy
    $inst setLocation $cx $cy
    $inst setPlacementStatus PLACED
    $net setSigType CLOCK
    puts [format "eco7: %s (%s) drives %d clock sinks on %s: now a clkbuf_16 with %d of them at (%.1f, %.1f)" \
        $name $master [llength $sinks] [$net getName] [llength [lindex $groups $own]] \
        [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
    set k 0
    foreach group $groups centre $centres {
        if {$k != $own} {
            set split_name $::env(FLOW_VARIANT)_clock_split_$splits
            set split [odb::dbInst_create $block $clock_master $split_name]
            if {$split eq "NULL"} {
                error "eco7.tcl: cannot create $split_name"
            }
            lassign $centre cx cy
            $split setLocation $cx $cy
            $split setPlacementStatus PLACED
            [$split findITerm A] connect [$in getNet]
            set split_net [odb::dbNet_create $block ${split_name}_out]
            $split_net setSigType CLOCK
            [$split findITerm X] connect $split_net
            foreach i $group {
                set iterm [lindex $sinks $i]
                $iterm disconnect
                $iterm connect $split_net
            }
            puts [format "eco7: %s takes %d of its sinks at (%.1f, %.1f)" $split_name [llength $group] \
                [expr {$cx / double($dbu)}] [expr {$cy / double($dbu)}]]
            incr splits
        }
        incr k
    }
    incr drivers
}
puts "eco7: $drivers data buffers in the clock tree, $splits clock buffers added"
if {$drivers == 0} {
    puts "eco7: no data buffer drives the clock tree"
}
global_connect

# Only the changed cells move; their nets are routed again
set changed [eco_legalize $block $before]
eco_route $block $changed [eco_pin_nets $block] $base/6_1_fill.sdc
