# Third ECO of the routed top, on the corner parasitics in ECO_RC
# (flow/extract.tcl at ss, tt and ff). Three kinds of edit, each judged at
# the corner where sign-off judges it:
# - setup (ss): an endpoint below ECO3_SETUP_TARGET whose register or clock
#   gate launches with room to spare gets clock buffers ahead of its clock
#   pin (useful skew);
# - data slew (ss): a net over ECO3_SLEW_LIMIT gets repeaters spaced along
#   its routed path, about one each ECO3_SEGMENT um of wire;
# - clock slew: a clock net with a sink over ECO3_CLOCK_SLEW at tt, or a
#   pin over ECO3_SLEW_LIMIT at ss, gets a twin of its driver, which takes
#   the sinks on the side of its slowest pin.
# Hold is then repaired at ff and setup by sizing at ss, as in the second
# ECO, and the changed nets are routed again. The edits change clock
# latencies that this session times without their new wires, so the
# Makefile runs this script twice, the second time on the first's layout
# and its own extraction.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
foreach name {ECO_BASE ECO_RC ECO3_SETUP_TARGET ECO3_DELAY_STEP ECO3_SLEW_LIMIT ECO3_SEGMENT ECO3_CLOCK_SLEW} {
    if {![info exists ::env($name)]} {
        error "eco3.tcl: $name is not set"
    }
}
if {$::env(CORNERS) ne "slow typ fast"} {
    error "eco3.tcl: needs CORNERS = slow typ fast, not $::env(CORNERS)"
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
# New cells and nets take the variant's name (eco3, eco4), so that the
# second run's names differ from the first's
set prefix $::env(FLOW_VARIANT)
set delay_cell sky130_fd_sc_hd__clkbuf_16
set repeater_cell sky130_fd_sc_hd__buf_8

proc eco3_report {title} {
    puts "eco3: $title"
    report_worst_slack -max
    report_tns -max
    report_worst_slack -min
    report_check_types -max_slew -scenes slow -violators -max_count 20
}
eco3_report "before the edits"

# Cells as they stand, to find what the edits and the repair add or move;
# the router follows the nets changed from here on
set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

# Pins that report_check_types lists as over their slew limit
proc eco3_slew_pins {scene} {
    sta::redirect_string_begin
    report_check_types -max_slew -scenes $scene -violators -max_count 100000
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            set pin [get_pins -quiet [string map [list \[ \\\[ \] \\\]] $name]]
            if {$pin ne ""} {
                lappend pins $pin
            }
        }
    }
    return $pins
}

# A buffer named NAME at (x, y) in database units, between the net of its
# loads (odb iterms, all on one net) and the loads; its output net is
# NAME_out
proc eco3_buffer {block master name x y loads} {
    set in [[lindex $loads 0] getNet]
    set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    if {$inst eq "NULL"} {
        error "eco3.tcl: cannot create $name (the name is taken, or $master is unknown)"
    }
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    [$inst findITerm A] connect $in
    set out [odb::dbNet_create $block ${name}_out]
    $out setSigType [$in getSigType]
    [$inst findITerm X] connect $out
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $out
    }
    return $inst
}

proc eco3_location {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

################################################################ setup
# Register clock pins behind a clock gate's output, through clock buffers
proc eco3_gated_sinks {pin} {
    set sinks {}
    set front [list $pin]
    while {[llength $front]} {
        set next {}
        foreach driver $front {
            foreach load [get_pins -quiet -of_objects [get_nets -of_objects $driver] -filter "direction==input"] {
                set cell [get_cells -of_objects $load]
                if {[regexp {__(clk)?buf_[0-9]+$} [get_property $cell ref_name]]} {
                    lappend next {*}[get_pins -of_objects $cell -filter "direction==output"]
                } else {
                    lappend sinks $load
                }
            }
        }
        set front $next
    }
    return $sinks
}

# Worst setup slack of the paths that a cell's outputs launch
proc eco3_launch_slack {cell} {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==output"] {
        set slack [get_property $pin slack_max]
        if {$slack ne "" && [string is double $slack] && $slack < $worst} {
            set worst $slack
        }
    }
    return $worst
}

set target $::env(ECO3_SETUP_TARGET)
set step $::env(ECO3_DELAY_STEP)
set skews 0
set skewed [dict create]
# The ends go into a list first: a later timing query frees the path ends
set ends {}
foreach end [sta::find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
        -slack_max $target -sort_by_slack] {
    lappend ends [list [get_full_name [$end pin]] [expr {[$end slack] * 1e9}]]
}
foreach end $ends {
    lassign $end name slack
    set pin [get_pins -quiet [string map [list \[ \\\[ \] \\\]] $name]]
    if {$pin eq ""} {
        puts "eco3: setup end $name ([format %.3f $slack] ns) is a port, left as it is"
        continue
    }
    set cell [get_cells -of_objects $pin]
    set clock_pin [get_pins -quiet -of_objects $cell -filter "name==CLK"]
    if {$clock_pin eq "" || [dict exists $skewed [get_full_name $cell]]} {
        puts "eco3: setup end [get_full_name $pin] ([format %.3f $slack] ns) has no clock pin to delay, or its cell has its buffers already; left as it is"
        continue
    }
    if {[string match *dlclkp* [get_property $cell ref_name]]} {
        set room 1e9
        foreach sink [eco3_gated_sinks [get_pins -of_objects $cell -filter "name==GCLK"]] {
            set sink_slack [eco3_launch_slack [get_cells -of_objects $sink]]
            if {$sink_slack < $room} {
                set room $sink_slack
            }
        }
    } else {
        set room [eco3_launch_slack $cell]
    }
    set count [expr {int(ceil(($target - $slack) / $step))}]
    # Each buffer may take up to twice its planned delay from what the
    # cell launches
    if {$room < $target + 2.0 * $count * $step} {
        puts "eco3: setup end [get_full_name $pin] ([format %.3f $slack] ns): what it launches has\
            [format %.3f $room] ns, too little for $count clock buffers; left as it is"
        continue
    }
    lassign [eco3_location [sta::sta_to_db_inst $cell]] x y
    set clock_iterm [sta::sta_to_db_pin $clock_pin]
    for {set i 0} {$i < $count} {incr i} {
        eco3_buffer $block $delay_cell ${prefix}_skew_$skews $x $y [list $clock_iterm]
        incr skews
    }
    dict set skewed [get_full_name $cell] 1
    puts "eco3: setup end [get_full_name $pin] ([format %.3f $slack] ns): $count clock buffers ahead of\
        [get_full_name $clock_pin] (what it launches has [format %.3f $room] ns)"
}
puts "eco3: $skews clock buffers for useful skew"

################################################################ data slew
# The routed wire of a net as a graph of points (database units): a
# segment is split wherever another segment's end lies on it, and points on
# one pin are joined
proc eco3_wire_graph {net} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "eco3.tcl: net [$net getName] has no wire"
    }
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set segments {}
    set points [dict create]
    set previous ""
    while {1} {
        set op [$decoder next]
        # END_DECODE
        if {$op == 12} {
            break
        }
        # PATH, JUNCTION, SHORT, VWIRE: a new path starts
        if {$op <= 3} {
            set previous ""
        } elseif {$op == 4 || $op == 5} {
            set point [lrange [$decoder getPoint] 0 1]
            dict set points $point 1
            if {$previous ne "" && $previous ne $point} {
                lappend segments [list $previous $point]
            }
            set previous $point
        }
    }
    set edges [dict create]
    foreach segment $segments {
        lassign $segment a b
        lassign $a x1 y1
        lassign $b x2 y2
        set on [list $a $b]
        dict for {point -} $points {
            lassign $point x y
            if {$x >= min($x1, $x2) && $x <= max($x1, $x2) && $y >= min($y1, $y2) && $y <= max($y1, $y2)
                    && ($x1 == $x2 || $y1 == $y2)} {
                lappend on $point
            }
        }
        set on [lsort -unique $on]
        if {$x1 == $x2} {
            set on [lsort -integer -index 1 $on]
        } else {
            set on [lsort -integer -index 0 $on]
        }
        for {set i 1} {$i < [llength $on]} {incr i} {
            set p [lindex $on [expr {$i - 1}]]
            set q [lindex $on $i]
            set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
            dict lappend edges $p [list $q $length]
            dict lappend edges $q [list $p $length]
        }
    }
    # The router also joins wires through a pin's own shapes
    foreach iterm [$net getITerms] {
        set box [$iterm getBBox]
        set inside {}
        dict for {point -} $points {
            lassign $point x y
            if {$x >= [$box xMin] && $x <= [$box xMax] && $y >= [$box yMin] && $y <= [$box yMax]} {
                lappend inside $point
            }
        }
        for {set i 1} {$i < [llength $inside]} {incr i} {
            set p [lindex $inside 0]
            set q [lindex $inside $i]
            set length [expr {abs([lindex $p 0] - [lindex $q 0]) + abs([lindex $p 1] - [lindex $q 1])}]
            dict lappend edges $p [list $q $length]
            dict lappend edges $q [list $p $length]
        }
    }
    return $edges
}

proc eco3_nearest {edges x y} {
    set best ""
    set best_distance 1e18
    dict for {point -} $edges {
        set distance [expr {abs([lindex $point 0] - $x) + abs([lindex $point 1] - $y)}]
        if {$distance < $best_distance} {
            set best $point
            set best_distance $distance
        }
    }
    return $best
}

# Shortest distances and predecessors from a point
proc eco3_distances {edges source} {
    set distance [dict create $source 0]
    set from [dict create]
    set open [list $source]
    while {[llength $open]} {
        set open [lsort -command [list apply {{distance a b} {
            expr {[dict get $distance $a] < [dict get $distance $b] ? -1 : 1}
        }} $distance] $open]
        set point [lindex $open 0]
        set open [lrange $open 1 end]
        foreach edge [dict get $edges $point] {
            lassign $edge next length
            set through [expr {[dict get $distance $point] + $length}]
            if {![dict exists $distance $next] || $through < [dict get $distance $next]} {
                if {![dict exists $distance $next]} {
                    lappend open $next
                }
                dict set distance $next $through
                dict set from $next $point
            }
        }
    }
    return [list $distance $from]
}

# Macro outlines with a halo, and the core, in database units
set ::keepouts {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        set halo [expr {15 * $dbu}]
        lappend ::keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
}
set core [$block getCoreArea]
set ::core_box [list [expr {[$core xMin] + 5 * $dbu}] [expr {[$core yMin] + 5 * $dbu}] \
    [expr {[$core xMax] - 5 * $dbu}] [expr {[$core yMax] - 5 * $dbu}]]
proc eco3_free {point} {
    lassign $point x y
    lassign $::core_box x1 y1 x2 y2
    if {$x < $x1 || $x > $x2 || $y < $y1 || $y > $y2} {
        return 0
    }
    foreach box $::keepouts {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} {
            return 0
        }
    }
    return 1
}

# The point at a given length along a path (a list of points)
proc eco3_along {path length} {
    set walked 0
    for {set i 1} {$i < [llength $path]} {incr i} {
        lassign [lindex $path [expr {$i - 1}]] x1 y1
        lassign [lindex $path $i] x2 y2
        set piece [expr {abs($x2 - $x1) + abs($y2 - $y1)}]
        if {$walked + $piece >= $length} {
            set t [expr {$piece > 0 ? ($length - $walked) / double($piece) : 0}]
            return [list [expr {round($x1 + $t * ($x2 - $x1))}] [expr {round($y1 + $t * ($y2 - $y1))}]]
        }
        set walked [expr {$walked + $piece}]
    }
    return [lindex $path end]
}

# Places for repeaters along the routed path from a net's driver to its
# farthest load, about one each SEGMENT of wire, each moved along the path
# to the nearest point clear of macros; returns that path's length and the
# places, from the driver on
proc eco3_repeater_places {net driver loads segment} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    set name [$net getName]
    set edges [eco3_wire_graph $net]
    set box [$driver getBBox]
    set source [eco3_nearest $edges [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    lassign [eco3_distances $edges $source] distance from
    set far ""
    set far_length -1
    foreach iterm $loads {
        set box [$iterm getBBox]
        set point [eco3_nearest $edges [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        if {[dict exists $distance $point] && [dict get $distance $point] > $far_length} {
            set far $point
            set far_length [dict get $distance $point]
        }
    }
    if {$far eq ""} {
        error "eco3.tcl: the wire of $name does not join its driver to its loads"
    }
    set path [list $far]
    while {[lindex $path 0] ne $source} {
        set path [linsert $path 0 [dict get $from [lindex $path 0]]]
    }
    set count [expr {max(1, int(ceil($far_length / double($segment))) - 1)}]
    # Places along the path, each moved to the nearest free point
    set places {}
    for {set k 1} {$k <= $count} {incr k} {
        set want [expr {$far_length * $k / double($count + 1)}]
        set place ""
        for {set tries 0} {$tries < 400 && $place eq ""} {incr tries} {
            foreach sign {1 -1} {
                set length [expr {$want + $sign * $tries * 10 * $dbu}]
                if {$length < 0 || $length > $far_length} continue
                set point [eco3_along $path $length]
                if {[eco3_free $point]} {
                    set place $point
                    break
                }
            }
        }
        if {$place eq ""} {
            error "eco3.tcl: no free place along $name for repeater $k of $count"
        }
        lappend places $place
    }
    return [list $far_length $places]
}

set limit $::env(ECO3_SLEW_LIMIT)
set segment [expr {$::env(ECO3_SEGMENT) * $dbu}]
set_max_transition $limit [current_design]
set slow_nets [dict create]
foreach pin [eco3_slew_pins slow] {
    if {[llength [get_property $pin clocks]]} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict set slow_nets [$net getName] $net
}
set repeaters 0
dict for {name net} $slow_nets {
    set driver ""
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    if {$driver eq "" || ![llength $loads]} {
        puts "eco3: slow net $name has no driver or no load, left as it is"
        continue
    }
    lassign [eco3_repeater_places $net $driver $loads $segment] far_length places
    set count [llength $places]
    # The repeater nearest the loads takes them all; each one before it
    # drives the next
    foreach place [lreverse $places] {
        lassign $place x y
        set repeater [eco3_buffer $block $repeater_cell ${prefix}_repeater_$repeaters $x $y $loads]
        set loads [list [$repeater findITerm A]]
        incr repeaters
    }
    puts "eco3: slow net $name, [format %.0f [expr {$far_length / double($dbu)}]] um of wire to its far load:\
        $count repeaters at [lmap place $places {format (%.0f,%.0f) [expr {[lindex $place 0] / double($dbu)}] [expr {[lindex $place 1] / double($dbu)}]}]"
}
puts "eco3: $repeaters repeaters on [dict size $slow_nets] slow data nets"

################################################################ clock slew
# The clock network's input pins (not antenna diodes), from the clock
# ports down through buffers, inverters and clock gates, each with 1 if it
# is a sink (the clock pin of a register, a clock gate or a macro)
proc eco3_clock_pins {} {
    set pins {}
    set front [get_nets [lmap clock [all_clocks] {get_full_name [get_property $clock sources]}]]
    set seen [dict create]
    while {[llength $front]} {
        set next {}
        foreach net $front {
            foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
                set name [get_full_name $load]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                set cell [get_cells -of_objects $load]
                set master [get_property $cell ref_name]
                set buffer [regexp {__(clk)?(buf|inv)_[0-9]+$} $master]
                if {![string match *__diode_* $master]} {
                    lappend pins [list $load [expr {!$buffer}]]
                }
                if {$buffer || ([string match *dlclkp* $master] && [get_property $load lib_pin_name] eq "CLK")} {
                    foreach output [get_pins -of_objects $cell -filter "direction==output"] {
                        lappend next [get_nets -of_objects $output]
                    }
                }
            }
        }
        set front $next
    }
    return $pins
}

# A pin's worst slew at one corner
proc eco3_slew {pin scene} {
    sta::redirect_string_begin
    report_slews -scenes $scene -digits 4 $pin
    set text [sta::redirect_string_end]
    if {![regexp {\^ ([0-9.]+):([0-9.]+) v ([0-9.]+):([0-9.]+)} $text -> a b c d]} {
        error "eco3.tcl: cannot read the slew of [get_full_name $pin]: $text"
    }
    return [tcl::mathfunc::max $a $b $c $d]
}

# A clock net is slow if a sink passes the clock slew limit at tt, or any
# pin the data slew limit at ss
set clock_limit $::env(ECO3_CLOCK_SLEW)
set leaves [dict create]
set clock_pins [eco3_clock_pins]
foreach entry $clock_pins {
    lassign $entry pin sink
    if {!(($sink && [eco3_slew $pin typ] > $clock_limit) || [eco3_slew $pin slow] > $limit)} continue
    set net [sta::sta_to_db_net [get_nets -of_objects $pin]]
    dict lappend leaves [$net getName] [sta::sta_to_db_pin $pin]
}
puts "eco3: [dict size $leaves] clock nets with a sink over $clock_limit ns at tt or a pin over $limit ns at ss,\
    of [llength $clock_pins] clock pins"
set twins 0
dict for {name slow_iterms} $leaves {
    set net [$block findNet $name]
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks $iterm
        }
    }
    if {$driver eq "" || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
        puts "eco3: clock net $name ([llength $slow_iterms] slow pins) is not driven by a clock buffer, left as it is"
        continue
    }
    # The sinks split in two: the twin starts at the slow sink farthest
    # from the driver, then moves to the centre of the sinks nearer to it
    # than to the driver (the driver stays); if it would take them all, it
    # takes the farther half. Antenna diodes stay on the driver's net.
    lassign [eco3_location $driver] x0 y0
    set movable {}
    foreach iterm $sinks {
        if {![string match *__diode_* [[[$iterm getInst] getMaster] getName]]} {
            lassign [eco3_location [$iterm getInst]] x y
            lappend movable [list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]]
        }
    }
    set cx $x0
    set cy $y0
    set far -1
    foreach iterm $slow_iterms {
        lassign [eco3_location [$iterm getInst]] x y
        if {abs($x - $x0) + abs($y - $y0) > $far} {
            set far [expr {abs($x - $x0) + abs($y - $y0)}]
            set cx $x
            set cy $y
        }
    }
    set away {}
    for {set round 0} {$round < 8} {incr round} {
        set away [lmap sink $movable {
            lassign $sink iterm x y to_driver
            if {abs($x - $cx) + abs($y - $cy) >= $to_driver} continue
            set sink
        }]
        if {![llength $away]} {
            break
        }
        set cx [expr {round([tcl::mathop::+ {*}[lmap sink $away {lindex $sink 1}]] / double([llength $away]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap sink $away {lindex $sink 2}]] / double([llength $away]))}]
    }
    if {[llength $away] == 0 || [llength $away] == [llength $movable]} {
        set sorted [lsort -real -index 3 $movable]
        set away [lrange $sorted [expr {[llength $sorted] / 2}] end]
        set cx [expr {round([tcl::mathop::+ {*}[lmap sink $away {lindex $sink 1}]] / double([llength $away]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap sink $away {lindex $sink 2}]] / double([llength $away]))}]
    }
    set twin_name ${prefix}_clock_twin_$twins
    set twin [odb::dbInst_create $block [$driver getMaster] $twin_name]
    if {$twin eq "NULL"} {
        error "eco3.tcl: cannot create $twin_name"
    }
    $twin setLocation $cx $cy
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect [[$driver findITerm A] getNet]
    set out [odb::dbNet_create $block ${twin_name}_out]
    $out setSigType CLOCK
    [$twin findITerm X] connect $out
    foreach sink $away {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $out
    }
    set moved [llength $away]
    puts "eco3: clock net $name: twin $twin_name takes $moved of [llength $movable] sinks\
        ([llength $slow_iterms] slow pins on the net, twin [format %.1f [expr {(abs($cx - $x0) + abs($cy - $y0)) / double($dbu)}]] um from the driver)"
    incr twins
}
puts "eco3: $twins clock nets twinned"
set_max_transition 1.0 [current_design]
global_connect

################################################################ repair
eco3_report "after the edits, their new wires not yet extracted"
repair_timing -hold -hold_margin 0.03 -match_cell_footprint -verbose
repair_timing -setup -setup_margin 0.05 -repair_tns 100 -match_cell_footprint -skip_buffering \
    -skip_gate_cloning -skip_buffer_removal -skip_pin_swap -verbose
eco3_report "after repair, before routing"

# Only the changed cells move; their nets are routed again
set changed [eco_legalize $block $before]
eco_route $block $changed [eco_pin_nets $block] $base/6_1_fill.sdc
