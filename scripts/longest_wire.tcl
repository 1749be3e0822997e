# Longest top-level wires at the partition pins, against the port budgets' wire allowance

set odb [expr {[info exists ::env(LONGEST_ODB)] ? $::env(LONGEST_ODB) \
    : "build/whf_top/orfs/results/sky130hd/whf_top/eco9/6_final.odb"}]
set spef [expr {[info exists ::env(LONGEST_SPEF)] ? $::env(LONGEST_SPEF) : "[file rootname $odb].spef"}]
set partition_lib [expr {[info exists ::env(LONGEST_PARTITION_LIB)] ? $::env(LONGEST_PARTITION_LIB) \
    : "build/whf_hitfind/whf_hitfind_slow.lib"}]
set count [expr {[info exists ::env(LONGEST_COUNT)] ? $::env(LONGEST_COUNT) : 8}]
set cell_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
set sram_lib $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

foreach file [list $odb $spef $partition_lib $cell_lib $sram_lib] {
    if {![file exists $file]} {
        error "longest_wire.tcl: $file is missing"
    }
}
read_liberty $cell_lib
read_liberty $sram_lib
read_liberty $partition_lib
read_db $odb
read_spef $spef

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc db_object {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return [[ord::get_db_block] findBTerm [get_full_name $pin]]
    }
    return [sta::sta_to_db_pin $pin]
}

# Routed length in um of the net at a pin: the centre lines of its wire paths
set decoder [odb::dbWireDecoder]
proc routed_length {pin} {
    global decoder dbu
    set net [[db_object $pin] getNet]
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        error "longest_wire.tcl: [$net getName] is not routed"
    }
    $decoder begin $wire
    set total 0
    set last {}
    while {[set code [$decoder next]] != $::odb::dbWireDecoder_END_DECODE} {
        if {$code in [list $::odb::dbWireDecoder_PATH $::odb::dbWireDecoder_JUNCTION $::odb::dbWireDecoder_SHORT \
                $::odb::dbWireDecoder_VWIRE]} {
            set last {}
        } elseif {$code in [list $::odb::dbWireDecoder_POINT $::odb::dbWireDecoder_POINT_EXT]} {
            set point [lrange [$decoder getPoint] 0 1]
            if {[llength $last]} {
                set total [expr {$total + abs([lindex $point 0] - [lindex $last 0]) \
                    + abs([lindex $point 1] - [lindex $last 1])}]
            }
            set last $point
        }
    }
    return [expr {double($total) / $dbu}]
}

# Centre of a pin or top port in um
proc centre {pin} {
    global dbu
    set box [[db_object $pin] getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]]
}

proc manhattan {one two} {
    lassign [centre $one] x1 y1
    lassign [centre $two] x2 y2
    return [expr {abs($x1 - $x2) + abs($y1 - $y2)}]
}

source [file join [file dirname [info script]] wire_ends.tcl]

# Worst delay of an edge in ns, {rise fall} at its end
proc edge_delays {edge} {
    set delays {rise 0.0 fall 0.0}
    foreach arc [$edge timing_arcs] {
        set worst [tcl::mathfunc::max {*}[$edge arc_delays $arc]]
        dict set delays [$arc to_edge_name] [expr {max([dict get $delays [$arc to_edge_name]], $worst * 1e9)}]
    }
    return $delays
}

proc add_delays {one two} {
    return [dict map {edge delay} $one { expr {$delay + [dict get $two $edge]} }]
}

# Antenna diodes and fill have no output and are no load
proc is_load {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return 1
    }
    return [expr {[get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "direction == output"] ne ""}]
}

proc is_buffer {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return 0
    }
    set lib_cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
    return [expr {$lib_cell ne "" && [$lib_cell is_buffer]}]
}

proc family {pin} {
    regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} [get_property [get_cells -of_objects $pin] ref_name] ""] "" name
    return $name
}

proc end_name {pin} {
    if {[sta::Pin_is_top_level_port $pin]} {
        return "port [get_full_name $pin]"
    }
    set cell [get_cells -of_objects $pin]
    return "[get_full_name $pin] ([regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] {}])"
}

# Through buffers from a driver pin to every load that is no buffer:
# {load repeaters routed_um {rise fall}}, repeaters as a list of cell families
proc paths_from {driver} {
    set paths {}
    set length [routed_length $driver]
    foreach {load edge} [wire_ends $driver out] {
        if {![is_load $load]} continue
        set delays [edge_delays $edge]
        if {![is_buffer $load]} {
            lappend paths [list $load {} $length $delays]
            continue
        }
        set output [get_pins -of_objects [get_cells -of_objects $load] -filter "direction == output"]
        set cell_delays {rise 0.0 fall 0.0}
        set vertex [lindex [$load vertices] 0]
        set edges [$vertex out_edge_iterator]
        while {[$edges has_next]} {
            set cell_edge [$edges next]
            if {[$cell_edge to_pin] eq $output} {
                set cell_delays [edge_delays $cell_edge]
            }
        }
        $edges finish
        foreach path [paths_from $output] {
            lassign $path end repeaters routed tail
            lappend paths [list $end [concat [family $load] $repeaters] [expr {$length + $routed}] \
                [add_delays [add_delays $delays $cell_delays] $tail]]
        }
    }
    return $paths
}

# The driver that starts a partition input's wire: back through buffers to a cell that is no buffer
proc start_of {pin} {
    set driver [lindex [wire_ends $pin in] 0]
    while {[is_buffer $driver] && ![sta::Pin_is_top_level_port $driver]} {
        set input [get_pins -of_objects [get_cells -of_objects $driver] -filter "direction == input"]
        set driver [lindex [wire_ends $input in] 0]
    }
    return $driver
}

# Ports outside the wire allowance: held by case analysis in func, or the
# asynchronous reset with a maximum delay of its own
set held {scan_en test_mode}
set reset {rst_n}

# Nets and paths at the partition pins
set nets {}
set paths {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "whf_hitfind"} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getNet] eq "NULL" || [$iterm getSigType] in {POWER GROUND}} continue
        set port [[$iterm getMTerm] getName]
        set pin [sta::find_pin [$inst getName]/$port]
        if {$port eq "clk" || [[$iterm getNet] getSigType] eq "CLOCK"} {
            set kind clock
        } elseif {[regsub {\[\d+\]$} $port ""] in $held} {
            set kind "held in func"
        } elseif {$port in $reset} {
            set kind reset
        } else {
            set kind timed
        }

        # The net itself, with its far end: the driver of an input, the farthest load of an output
        if {[$iterm isInputSignal]} {
            lassign [wire_ends $pin in] far edge
            set wire_delays [edge_delays $edge]
        } else {
            set far ""
            foreach {load edge} [wire_ends $pin out] {
                if {[is_load $load] && ($far eq "" || [manhattan $pin $load] > [manhattan $pin $far])} {
                    set far $load
                    set wire_delays [edge_delays $edge]
                }
            }
        }
        set name [[$iterm getNet] getName]
        set entry [list $name [get_full_name $pin] [end_name $far] [routed_length $pin] [manhattan $pin $far] \
            [tcl::mathfunc::max {*}[dict values $wire_delays]] $kind]
        if {![dict exists $nets $name] || [lindex $entry 4] > [lindex [dict get $nets $name] 4]} {
            dict set nets $name $entry
        }

        # The path through repeaters, from the start cell's output or to the end cell's input
        if {$kind eq "clock"} continue
        if {[$iterm isInputSignal]} {
            set start [start_of $pin]
            foreach path [paths_from $start] {
                lassign $path end repeaters routed delays
                if {$end eq $pin} {
                    lappend paths [list [get_full_name $pin] "from [end_name $start]" $repeaters $routed \
                        [manhattan $start $pin] [tcl::mathfunc::max {*}[dict values $delays]] $kind]
                }
            }
        } else {
            foreach path [paths_from $pin] {
                lassign $path end repeaters routed delays
                lappend paths [list [get_full_name $pin] "to [end_name $end]" $repeaters $routed \
                    [manhattan $pin $end] [tcl::mathfunc::max {*}[dict values $delays]] $kind]
            }
        }
    }
}
if {![dict size $nets]} {
    error "longest_wire.tcl: no net reaches a whf_hitfind instance in $odb"
}

# Report
proc tally {families} {
    set counts {}
    foreach name $families {
        dict incr counts $name
    }
    return [join [lmap {name number} $counts { expr {"$number $name"} }] ", "]
}

puts ""
puts "Top wires at the partition pins of $odb"
puts "Delays at ss_100C_1v60 without derates, parasitics $spef"
puts "(SRAM typical, partition view $partition_lib)"
puts ""
puts "Longest nets: routed length of the whole net, pin to pin from the partition pin to its far end"
puts "(the driver of an input, the farthest load of an output), wire delay to or from the partition pin."
puts [format "  %-24s %-26s %9s %9s %8s  %-12s %s" net "partition pin" "routed um" "pin um" "wire ns" kind "far end"]
set ranked [lsort -real -decreasing -index 3 [dict values $nets]]
foreach entry [lrange $ranked 0 [expr {$count - 1}]] {
    lassign $entry name pin far routed distance delay kind
    puts [format "  %-24s %-26s %9.1f %9.1f %8.3f  %-12s %s" $name $pin $routed $distance $delay $kind $far]
}
puts ""
puts "Slowest paths through repeaters: from the output of the cell that starts an input's wire, or"
puts "from an output pin to the input of a cell that is no buffer. The delay counts the wires and"
puts "repeaters, not the cells at either end. Routed length counts every net on the way whole."
puts [format "  %-26s %8s %9s %8s  %-12s %-50s %s" "partition pin" "routed um" "pin um" "ns" kind "other end" repeaters]
set slowest [lsort -real -decreasing -index 5 $paths]
foreach entry [lrange $slowest 0 [expr {$count - 1}]] {
    lassign $entry pin other repeaters routed distance delay kind
    puts [format "  %-26s %8.1f %9.1f %8.3f  %-12s %-50s %s" $pin $routed $distance $delay $kind $other [tally $repeaters]]
}
puts ""

set longest [lindex $ranked 0]
set timed [lsearch -inline -index 6 $ranked timed]
set path [lsearch -inline -index 6 $slowest timed]
if {$timed eq "" || $path eq ""} {
    error "longest_wire.tcl: no timed partition pin found"
}
puts [format "LONGEST NET %s at %s: %.1f um routed, %.1f um pin to pin, %.3f ns wire at ss (%s)" \
    {*}[lrange $longest 0 1] {*}[lrange $longest 3 6]]
puts [format "LONGEST TIMED NET %s at %s: %.1f um routed, %.1f um pin to pin, %.3f ns wire at ss" \
    {*}[lrange $timed 0 1] {*}[lrange $timed 3 5]]
puts [format "SLOWEST TIMED PATH at %s %s: %d repeaters, %.1f um routed, %.1f um pin to pin, %.3f ns at ss" \
    [lindex $path 0] [lindex $path 1] [llength [lindex $path 2]] {*}[lrange $path 3 5]]
