# Scan chains stitched by location after global placement
#
# Each scan_in bit starts one chain. In the partition a chain runs from an
# input buffer at its scan_in pin through half of the flops. At the top,
# chain k first passes through chain k mod 2 of partition k / 2 (the RTL
# wires the partition's scan_in to the top's), then through a lock-up latch
# and an equal share of the top's own flops. The flops are cut into vertical
# strips, one a chain, and each strip is walked in serpentine bands from the
# end nearest the chain's head. An output buffer at each scan_out pin ends
# the chain.

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc scan_master {name} {
    set master [[ord::get_db] findMaster $name]
    if {$master eq "NULL"} {
        error "scan_stitch.tcl: no master $name"
    }
    return $master
}

proc scan_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# A new cell at a point, pulled into the core; detailed placement legalizes it
proc scan_cell {master name x y} {
    set block [ord::get_db_block]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax] - [$master getWidth], $x))}]
    set y [expr {max([$core yMin], min([$core yMax] - [$master getHeight], $y))}]
    set inst [odb::dbInst_create $block $master $name]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    return $inst
}

proc scan_net {name} {
    return [odb::dbNet_create [ord::get_db_block] $name]
}

proc scan_centre {object} {
    set box [$object getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc scan_port_centre {bterm} {
    set box [lindex [$bterm getBPins] 0]
    set box [$box getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Port net of a scan_out pin with its old driver and any repeaters on the
# way removed, so that it can take the end of a chain
proc scan_free_output {bterm} {
    set net [$bterm getNet]
    set driver [scan_driver $net]
    set emptied {}
    while {$driver ne "NULL"} {
        set inst [$driver getInst]
        set master [[$inst getMaster] getName]
        if {![regexp {__(buf|clkbuf)_[0-9]+$} $master]} {
            $driver disconnect
            if {$master eq "sky130_fd_sc_hd__conb_1" && [[$inst findITerm HI] getNet] eq "NULL"
                && [[$inst findITerm LO] getNet] eq "NULL"} {
                odb::dbInst_destroy $inst
            }
            break
        }
        set input [[$inst findITerm A] getNet]
        if {[llength [$input getITerms]] > 2 || [llength [$input getBTerms]]} {
            error "scan_stitch.tcl: repeater [$inst getName] before [$bterm getName] has other loads"
        }
        set driver [scan_driver $input]
        odb::dbInst_destroy $inst
        lappend emptied $input
    }
    foreach old $emptied {
        if {![llength [$old getITerms]] && ![llength [$old getBTerms]]} {
            odb::dbNet_destroy $old
        }
    }
    return $net
}

# Flops in serpentine order: bands of about one flop pitch, walked from the
# end nearest the head
proc scan_order {flops head_x head_y} {
    if {![llength $flops]} {
        return {}
    }
    set points {}
    set x_min 1e12
    set x_max -1e12
    set y_min 1e12
    set y_max -1e12
    foreach flop $flops {
        lassign [scan_centre $flop] x y
        lappend points [list $flop $x $y]
        set x_min [expr {min($x_min, $x)}]
        set x_max [expr {max($x_max, $x)}]
        set y_min [expr {min($y_min, $y)}]
        set y_max [expr {max($y_max, $y)}]
    }
    set area [expr {double($x_max - $x_min + 1) * ($y_max - $y_min + 1)}]
    set band [expr {max(2720.0, sqrt($area / [llength $flops]))}]
    set from_top [expr {abs($head_y - $y_max) < abs($head_y - $y_min)}]
    set from_right [expr {abs($head_x - $x_max) < abs($head_x - $x_min)}]

    set keyed {}
    foreach point $points {
        lassign $point flop x y
        set offset [expr {$from_top ? $y_max - $y : $y - $y_min}]
        set index [expr {int($offset / $band)}]
        set rightward [expr {($index % 2 == 0) != $from_right}]
        set along [expr {$rightward ? $x : -$x}]
        lappend keyed [list $index $along $flop]
    }
    set ordered {}
    foreach entry [lsort -index 0 -integer [lsort -index 1 -integer $keyed]] {
        lappend ordered [lindex $entry 2]
    }
    return $ordered
}

# Split flops into vertical strips of equal count, west to east
proc scan_strips {flops count} {
    set keyed {}
    foreach flop $flops {
        lappend keyed [list [lindex [scan_centre $flop] 0] $flop]
    }
    set sorted {}
    foreach entry [lsort -index 0 -integer $keyed] {
        lappend sorted [lindex $entry 1]
    }
    set total [llength $sorted]
    set strips {}
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {$k * $total / $count}]
        set last [expr {($k + 1) * $total / $count - 1}]
        lappend strips [lrange $sorted $first $last]
    }
    return $strips
}

# The second stage of a synchronizer follows its first stage, so that the
# first stage's Q feeds one flop only
proc scan_keep_pairs {ordered pairs} {
    set result {}
    foreach flop $ordered {
        set name [$flop getName]
        if {[dict exists $pairs second $name]} continue
        lappend result $flop
        if {[dict exists $pairs first $name]} {
            lappend result [dict get $pairs first $name]
        }
    }
    return $result
}

# Flops and synchronizer pairs of this level
set flops {}
set pairs [dict create first {} second {}]
foreach inst [$block getInsts] {
    if {![regexp {^sky130_fd_sc_hd__sdf} [[$inst getMaster] getName]]} continue
    lappend flops $inst
}
foreach inst $flops {
    set name [$inst getName]
    if {[string first first_stage $name] < 0} continue
    set partner [$block findInst [string map {first_stage second_stage} $name]]
    if {$partner eq "NULL"} {
        error "scan_stitch.tcl: $name has no second stage"
    }
    dict set pairs first $name $partner
    dict set pairs second [$partner getName] $inst
}

# Partitions, by the number in their name
set partitions {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "whf_hitfind"} continue
    if {![regexp {u_hitfind_([0-9]+)} [$inst getName] -> index]} {
        error "scan_stitch.tcl: partition [$inst getName] has no number"
    }
    dict set partitions $index $inst
}

set chains 0
while {[$block findBTerm "scan_in\[$chains\]"] ne "NULL"} {
    incr chains
}
if {$chains == 0} {
    error "scan_stitch.tcl: no scan_in port"
}
set buffer [scan_master sky130_fd_sc_hd__buf_4]
set latch [scan_master sky130_fd_sc_hd__dlxtn_1]
set clock [[$block findBTerm clk] getNet]
set strips [scan_strips $flops $chains]

for {set k 0} {$k < $chains} {incr k} {
    set scan_in [$block findBTerm "scan_in\[$k\]"]
    set scan_out [$block findBTerm "scan_out\[$k\]"]
    if {$scan_out eq "NULL"} {
        error "scan_stitch.tcl: no scan_out\[$k\]"
    }

    # Head: the partition's chain through a lock-up latch, or the scan_in pin
    # through an input buffer
    if {[dict size $partitions]} {
        set partition [dict get $partitions [expr {$k / 2}]]
        set pin [$partition findITerm "scan_out\[[expr {$k % 2}]\]"]
        set old [$pin getNet]
        if {$old ne "NULL"} {
            $pin disconnect
            if {[llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0} {
                odb::dbNet_destroy $old
            }
        }
        lassign [scan_centre $pin] x y
        set y [expr {$y + round(($::env(MACRO_HALO) + 2.0) * $dbu)}]
        set lockup [scan_cell $latch scan_lockup_$k $x $y]
        set partition_net [scan_net scan_partition_$k]
        $pin connect $partition_net
        [$lockup findITerm D] connect $partition_net
        [$lockup findITerm GATE_N] connect $clock
        set head [scan_net scan_lockup_${k}_q]
        [$lockup findITerm Q] connect $head
    } else {
        lassign [scan_port_centre $scan_in] x y
        set input [scan_cell $buffer scan_in_buffer_$k $x $y]
        [$input findITerm A] connect [$scan_in getNet]
        set head [scan_net scan_in_$k]
        [$input findITerm X] connect $head
    }

    # Body
    set ordered [scan_keep_pairs [scan_order [lindex $strips $k] $x $y] $pairs]
    foreach flop $ordered {
        set scd [$flop findITerm SCD]
        $scd disconnect
        $scd connect $head
        set head [[$flop findITerm Q] getNet]
        if {$head eq "NULL"} {
            error "scan_stitch.tcl: [$flop getName] has no Q net"
        }
    }

    # Tail
    set port_net [scan_free_output $scan_out]
    lassign [scan_port_centre $scan_out] x y
    set output [scan_cell $buffer scan_out_buffer_$k $x $y]
    [$output findITerm A] connect $head
    [$output findITerm X] connect $port_net
    puts "scan_stitch.tcl: chain $k, [llength $ordered] flops"
}

global_connect
