# Macro clock pins back on the built tree, then the stock repair
#
# Each SRAM clock pin gets a clock buffer of its own beside the pin, driven
# from the net that feeds the leaf buffer of the nearest ungated registers,
# so that the pin lands at their latency without loading their leaf net.
# The partitions' clk pins get a tree of their own from the clock port,
# as short as it can be.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set port_net [[$block findBTerm clk] getNet]
set buffer [[ord::get_db] findMaster sky130_fd_sc_hd__clkbuf_16]
set halo [expr {round(($::env(MACRO_HALO) + 2.0) * $dbu)}]

# Nets reached from the root through tree buffers only
set ::ungated_nets [dict create [$port_net getName] 1]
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

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return [$iterm getInst]
        }
    }
    return ""
}

set ::clock_cells 0
proc clock_cell {prefix x y input} {
    set block [ord::get_db_block]
    set master $::clock_buffer
    set name ${prefix}_$::clock_cells
    incr ::clock_cells
    set cell [odb::dbInst_create $block $master $name]
    $cell setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
    $cell setPlacementStatus PLACED
    [$cell findITerm A] connect $input
    [$cell findITerm X] connect [odb::dbNet_create $block ${name}_out]
    [[$cell findITerm X] getNet] setSigType CLOCK
    return $cell
}
set ::clock_buffer $buffer

proc output_net {cell} {
    return [[$cell findITerm X] getNet]
}

# Clock gates: the tree builder delays the registers' tree to the mean of
# the gated registers, so the gates whose registers come early are clocked
# early too, and their enables lose that much of the period (2.1 ns on
# the worst, a crossbar gate). Delay buffers beside each such gate bring
# its registers up to the ungated ones.
proc arrival {iterm} {
    return [get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc sinks_below {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {__clkbuf_[0-9]+$} [[$inst getMaster] getName]]} {
            set output [[$inst findITerm X] getNet]
            if {$output ne "NULL"} {
                lappend sinks {*}[sinks_below $output]
            }
        } else {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc mean_of {iterms} {
    set total 0.0
    foreach iterm $iterms {
        set total [expr {$total + [arrival $iterm]}]
    }
    return [expr {$total / [llength $iterms]}]
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement
set ungated {}
set gates {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {__s?dlclkp_} $master]} {
        lappend gates $inst
    } elseif {[regexp {^sky130_fd_sc_hd__sdf} $master]} {
        set iterm [$inst findITerm CLK]
        if {[$iterm getNet] ne "NULL" && [ungated_net [$iterm getNet]]} {
            lappend ungated $iterm
        }
    }
}
set target [mean_of $ungated]
set step_delay 0.25
set delayed 0
set added 0
foreach gate $gates {
    set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
    if {![llength $sinks]} continue
    set count [expr {int(round(($target - [mean_of $sinks]) / $step_delay))}]
    if {$count < 1} continue
    set clock [$gate findITerm CLK]
    set net [$clock getNet]
    lassign [$gate getLocation] x y
    $clock disconnect
    for {set i 0} {$i < $count} {incr i} {
        set net [output_net [clock_cell gate_delay $x $y $net]]
    }
    $clock connect $net
    incr delayed
    incr added $count
}
estimate_parasitics -placement
set spread {}
foreach gate $gates {
    set sinks [sinks_below [[$gate findITerm GCLK] getNet]]
    if {[llength $sinks]} {
        lappend spread [expr {[mean_of $sinks] - $target}]
    }
}
set spread [lsort -real $spread]
puts [format "post_cts.tcl: %d gates delayed by %d buffers, gated registers now %+.3f to %+.3f ns from the ungated mean (%.3f ns)" \
    $delayed $added [lindex $spread 0] [lindex $spread end] $target]

# SRAM clock pins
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
    set leaf_buffer [driver_of $best]
    if {$leaf_buffer eq "" || [set feed [[$leaf_buffer findITerm A] getNet]] eq "NULL"} {
        error "post_cts.tcl: no leaf buffer drives [$best getName]"
    }

    # Beside the pin, outside the macro and its halo
    set box [$inst getBBox]
    set gaps [list [expr {$x - [$box xMin]}] [expr {[$box xMax] - $x}] [expr {$y - [$box yMin]}] [expr {[$box yMax] - $y}]]
    switch [lsearch $gaps [tcl::mathfunc::min {*}$gaps]] {
        0 { set x [expr {[$box xMin] - $halo}] }
        1 { set x [expr {[$box xMax] + $halo}] }
        2 { set y [expr {[$box yMin] - $halo}] }
        3 { set y [expr {[$box yMax] + $halo}] }
    }
    set cell [clock_cell sram_clock $x $y $feed]
    $iterm connect [output_net $cell]
    puts [format "post_cts.tcl: %s/%s on %s beside it, fed from %s (leaf %s, %.1f um away)" \
        [$inst getName] $name [$cell getName] [$feed getName] [$best getName] [expr {$distance / double($dbu)}]]
}

# Partitions: their insertion delay is the mean of the slow view's clock
# tree paths
set view [lsearch -inline $::env(SLOW_LIB_FILES) *whf_hitfind_slow.lib]
set text [read [set channel [open $view]]]
close $channel
set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
if {![regexp [string map {SIDE min} $pattern] $text -> early]
    || ![regexp [string map {SIDE max} $pattern] $text -> late]} {
    error "post_cts.tcl: no clock tree path in $view"
}
set insertion [expr {($early + $late) / 2.0}]

# Partition tree: down the middle bank channel from the clock port to the
# band above the partitions, then an H across it, one branch point between
# each pair of partitions, and a buffer above each clk pin. Repeaters stand
# at most 1,000 um apart, since a clkbuf_16 at ss takes about 0.4 ns a
# stage however short its wire.
set step [expr {1000 * $dbu}]
set core [$block getCoreArea]
set port [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set middle [expr {([$port xMin] + [$port xMax]) / 2}]
set south 0
set pins {}
foreach iterm $partitions {
    set south [expr {max($south, [[$iterm getBBox] yMax])}]
    lappend pins [list [lindex [pin_centre $iterm] 0] $iterm]
}
set pins [lsort -integer -index 0 $pins]
if {[llength $pins] != 4} {
    error "post_cts.tcl: [llength $pins] partition clk pins, the tree is built for 4"
}
set south [expr {$south + round(($::env(MACRO_HALO) + 20.0) * $dbu)}]

# Repeaters from (x0, y0) to (x1, y1), straight runs only
proc run_to {net x0 y0 x1 y1 step} {
    set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
    set count [expr {int(ceil(double($length) / $step))}]
    for {set i 1} {$i <= $count} {incr i} {
        set x [expr {$x0 + ($x1 - $x0) * $i / $count}]
        set y [expr {$y0 + ($y1 - $y0) * $i / $count}]
        set net [output_net [clock_cell partition_clock $x $y $net]]
    }
    return $net
}

set top_y [expr {[$core yMax] - [$buffer getHeight]}]
set head [clock_cell partition_clock $middle $top_y $port_net]
set centre [run_to [output_net $head] $middle $top_y $middle $south $step]
foreach pair {{0 1} {2 3}} {
    lassign [lindex $pins [lindex $pair 0]] x_a iterm_a
    lassign [lindex $pins [lindex $pair 1]] x_b iterm_b
    set branch_x [expr {($x_a + $x_b) / 2}]
    set branch [run_to $centre $middle $south $branch_x $south $step]
    foreach {x iterm} [list $x_a $iterm_a $x_b $iterm_b] {
        set net [run_to $branch $branch_x $south $x $south $step]
        set y [expr {[lindex [pin_centre $iterm] 1] + $halo}]
        set cell [clock_cell partition_clock $x $y $net]
        $iterm connect [output_net $cell]
    }
}
global_connect

# Balance: the partitions' flops against the top's registers
proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}
set registers_pins [get_pins -of_objects [get_cells -filter "ref_name =~ sky130_fd_sc_hd__sdf*"] -filter "name == CLK"]
set partition_pins [get_pins u_hitfind_*/clk]
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set registers [mean_arrival $registers_pins]
set flops [expr {[mean_arrival $partition_pins] + $insertion}]
puts [format "post_cts.tcl: registers at %.3f ns, partition flops at %.3f ns (insertion %.3f ns)" \
    $registers $flops $insertion]

# The partitions are registered on both sides of every port, so flops later
# than the top's registers cost only port-path slack. Early ones are
# delayed at the head of their tree.
set added 0
while {$flops < $registers - 0.1 && $added < 20} {
    set delay [clock_cell partition_delay $middle [expr {$top_y - [$buffer getHeight]}] $port_net]
    [$head findITerm A] disconnect
    [$head findITerm A] connect [output_net $delay]
    set head $delay
    incr added
    estimate_parasitics -placement
    set flops [expr {[mean_arrival $partition_pins] + $insertion}]
}
puts [format "post_cts.tcl: %d partition delay buffers, registers at %.3f ns, partition flops at %.3f ns" \
    $added $registers $flops]
foreach iterm $partitions {
    puts [format "post_cts.tcl: %s at %.3f ns" [$iterm getName] \
        [get_property [get_pins [$iterm getName]] arrival_max_rise]]
}
global_connect

# The tree builder's double-spacing rules on clock nets: with them, antenna
# repair after global routing stopped in the maze router (GRT-0183, heap
# underflow) on a gated clock net
foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
        $net setNonDefaultRule NULL
    }
}

# The clones of a clock gate share its enable net, which then drove up to
# ten gates across the die at 2.8 ns of slew
estimate_parasitics -placement
repair_design_helper

source $::env(FLOW_DIR)/post_cts.tcl
