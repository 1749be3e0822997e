# Macro clock pins back on the built tree, then the stock repair
#
# Each SRAM clock pin joins the leaf net of the nearest register that the
# tree clocks without a gate, so that the SRAM sees the registers' latency.
# The partitions' clk pins get a tree of their own, delayed so that their
# flops (the views' clock tree path behind the pin) meet the top's registers.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set root [[$block findBTerm clk] getNet]

# Nets reached from the root through tree buffers only
set ::ungated_nets [dict create [$root getName] 1]
proc ungated_net {net} {
    set name [$net getName]
    if {[dict exists $::ungated_nets $name]} {
        return [dict get $::ungated_nets $name]
    }
    dict set ::ungated_nets $name 0
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
            set input [[$inst findITerm A] getNet]
            if {$input ne "NULL"} {
                dict set ::ungated_nets $name [ungated_net $input]
            }
        }
    }
    return [dict get $::ungated_nets $name]
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# SRAMs
set leaves {}
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} continue
    set net [[$inst findITerm CLK] getNet]
    if {$net eq "NULL" || ![ungated_net $net]} continue
    lappend leaves [list {*}[$inst getLocation] $net]
}
if {![llength $leaves]} {
    error "post_cts.tcl: no register is clocked ungated"
}
set partitions {}
foreach pin $::macro_clock_pins {
    lassign $pin inst name
    set iterm [$inst findITerm $name]
    if {[[$inst getMaster] getName] eq "whf_hitfind"} {
        lappend partitions $iterm
        continue
    }
    lassign [pin_centre $iterm] x y
    set best {}
    set distance 1e18
    foreach leaf $leaves {
        lassign $leaf leaf_x leaf_y net
        set d [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
        if {$d < $distance} {
            set distance $d
            set best $net
        }
    }
    $iterm connect $best
    puts [format "post_cts.tcl: %s/%s on %s, %.1f um away" [$inst getName] $name [$best getName] \
        [expr {$distance / double($dbu)}]]
}

# Partitions: their insertion delay is the mean of the slow view's clock
# tree paths
set view [lsearch -inline $::env(SLOW_LIB_FILES) *whf_hitfind_slow.lib]
set text [read [set channel [open $view]]]
close $channel
if {![regexp {timing_type : min_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> early]
    || ![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> late]} {
    error "post_cts.tcl: no clock tree path in $view"
}
set insertion [expr {($early + $late) / 2.0}]

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set total 0.0
set count 0
foreach pin [sta::all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq ""} continue
    set total [expr {$total + $arrival}]
    incr count
}
set registers [expr {$total / $count}]
set target [expr {$registers - $insertion}]
puts [format "post_cts.tcl: registers at %.3f ns, partition insertion %.3f ns, clk pins wanted at %.3f ns" \
    $registers $insertion $target]

# Partitions: a trunk of repeaters from the clock port down the middle bank
# channel to the south band, a branch from its end to each partition, and
# delay buffers at the head of each branch until the partition's flops land
# on the top's registers. A clkbuf_16 adds about 0.25 ns at ss and 600 um
# of wire very little, so the repeaters stand 600 um apart.
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set step [expr {600 * $dbu}]
set core [$block getCoreArea]
set ::clock_cells 0

proc clock_cell {master x y input} {
    set block [ord::get_db_block]
    set name partition_clock_$::clock_cells
    incr ::clock_cells
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] $y
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect [odb::dbNet_create $block ${name}_out]
    return $cell
}

proc output_net {cell} {
    return [[$cell findITerm X] getNet]
}

set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set middle [expr {([$port xMin] + [$port xMax]) / 2}]
set south 0
foreach iterm $partitions {
    set south [expr {max($south, [[$iterm getBBox] yMax])}]
}
set south [expr {$south + round(($::env(MACRO_HALO) + 20.0) * $dbu)}]

set net $root
for {set y [expr {[$core yMax] - [$buffer getHeight]}]} {$y > $south} {set y [expr {$y - $step}]} {
    set net [output_net [clock_cell $buffer $middle $y $net]]
}
set trunk [output_net [clock_cell $buffer $middle $south $net]]

set heads {}
foreach iterm $partitions {
    lassign [pin_centre $iterm] x y
    set net $trunk
    set head {}
    set direction [expr {$x > $middle ? 1 : -1}]
    for {set along [expr {$middle + $direction * $step}]} {($x - $along) * $direction > 0} \
        {set along [expr {$along + $direction * $step}]} {
        set cell [clock_cell $buffer $along $south $net]
        if {$head eq ""} {
            set head $cell
        }
        set net [output_net $cell]
    }
    set cell [clock_cell $buffer $x [expr {$y + round(($::env(MACRO_HALO) + 2.0) * $dbu)}] $net]
    if {$head eq ""} {
        set head $cell
    }
    $iterm connect [output_net $cell]
    lappend heads $head
}
global_connect
estimate_parasitics -placement

foreach iterm $partitions head $heads {
    set added 0
    set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    while {$arrival < $target - 0.1 && $added < 30} {
        set delay [clock_cell $buffer $middle $south $trunk]
        [$head findITerm A] disconnect
        [$head findITerm A] connect [output_net $delay]
        set head $delay
        incr added
        estimate_parasitics -placement
        set arrival [get_property [get_pins [$iterm getName]] arrival_max_rise]
    }
    puts [format "post_cts.tcl: %s at %.3f ns behind %d delay buffers, its flops at about %.3f ns" \
        [$iterm getName] $arrival $added [expr {$arrival + $insertion}]]
}
global_connect

source $::env(FLOW_DIR)/post_cts.tcl
