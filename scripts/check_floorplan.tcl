# Holds a placed level and its flow settings to the floorplan and scan
# targets of the plan. Run in openroad:
#
#   CHECK_LEVEL=whf_hitfind|whf_top CHECK_ODB=placed.odb CHECK_FLOORPLAN=floorplan.odb
#   CHECK_CONFIG="flow/common.mk flow/whf_hitfind/config.mk" openroad -exit -no_init scripts/check_floorplan.tcl
#
# Prints one line per check and FLOORPLAN PASS or FLOORPLAN FAIL last; exits 1 on a failure.

set failures 0

proc pass {what} {
    puts "pass: $what"
}

proc fail {what} {
    global failures
    incr failures
    puts "FAIL: $what"
}

proc check {condition what} {
    if {[uplevel 1 [list expr $condition]]} {
        pass $what
    } else {
        fail $what
    }
}

proc finish {} {
    global failures
    if {$failures} {
        puts "FLOORPLAN FAIL ($failures failed)"
        exit 1
    }
    puts "FLOORPLAN PASS"
    exit 0
}

foreach name {CHECK_LEVEL CHECK_ODB CHECK_FLOORPLAN CHECK_CONFIG} {
    if {![info exists ::env($name)]} {
        fail "$name is not set"
        finish
    }
}
set level $::env(CHECK_LEVEL)
if {$level ni {whf_hitfind whf_top}} {
    fail "unknown level $level"
    finish
}

# Flow settings: later files override earlier ones, as in make
set settings {}
foreach file $::env(CHECK_CONFIG) {
    if {![file exists $file]} {
        fail "settings file $file is missing"
        finish
    }
    set handle [open $file]
    foreach line [split [read $handle] "\n"] {
        if {[regexp {^\s*(?:export\s+)?([A-Z_]+)\s*[:?]?=\s*(.*?)\s*$} $line -> key value]} {
            dict set settings $key $value
        }
    }
    close $handle
}

proc setting {key} {
    upvar #0 settings settings
    if {![dict exists $settings $key]} {
        fail "setting $key is missing"
        return ""
    }
    return [dict get $settings $key]
}

# Targets of the plan
if {$level eq "whf_hitfind"} {
    set target_utilization 50
    set top_layer met4
} else {
    set target_utilization 46
    set top_layer met5
}
set halo 10.0

# Settings
check {[setting MIN_ROUTING_LAYER] eq "met1"} "routing layers: MIN_ROUTING_LAYER is [setting MIN_ROUTING_LAYER], plan met1"
check {[setting MAX_ROUTING_LAYER] eq $top_layer} "routing layers: MAX_ROUTING_LAYER is [setting MAX_ROUTING_LAYER], plan $top_layer"
check {[setting OUTLINE_UTILIZATION] == $target_utilization} \
    "outline: OUTLINE_UTILIZATION is [setting OUTLINE_UTILIZATION]%, plan $target_utilization%"
check {abs([setting OUTLINE_ASPECT] - 2.0) < 0.01} "outline: OUTLINE_ASPECT is [setting OUTLINE_ASPECT], plan 2:1"
check {[setting MACRO_HALO] == $halo} "keep-out: MACRO_HALO is [setting MACRO_HALO] um, plan $halo um"

foreach file [list $::env(CHECK_FLOORPLAN) $::env(CHECK_ODB)] {
    if {![file exists $file]} {
        fail "database $file is missing"
        finish
    }
}

# Utilization at the floorplan: every instance over the core
set floorplan_db [odb::dbDatabase_create]
odb::read_db $floorplan_db $::env(CHECK_FLOORPLAN)
set block [[$floorplan_db getChip] getBlock]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set core_area [expr {[$core dx] / $dbu * [$core dy] / $dbu}]
set area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
}
set utilization [expr {100.0 * $area / $core_area}]
check {abs($utilization - $target_utilization) <= 3.0} \
    [format "utilization at the floorplan %.1f%% (every instance over the core), plan %d%% +- 3" \
        $utilization $target_utilization]

# The placed design from here on
read_db $::env(CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
proc um {value} {
    upvar #0 dbu dbu
    return [expr {$value / $dbu}]
}
set die_w [um [$die dx]]
set die_h [um [$die dy]]
check {$die_w > $die_h && abs($die_w / $die_h - 2.0) <= 0.2} \
    [format "outline %.1f x %.1f um, about 2:1 with the long edges south and north" $die_w $die_h]

set unplaced 0
foreach inst [$block getInsts] {
    if {![$inst isPlaced]} {
        incr unplaced
    }
}
check {$unplaced == 0} "placement: $unplaced instances not placed"

# Scan: no plain flop left, every scan flop's SCE and SCD connected
set plain {}
set loose {}
set scan 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^sky130_fd_sc_hd__e?df} $master]} {
        lappend plain [$inst getName]
    } elseif {[regexp {^sky130_fd_sc_hd__s(e)?df} $master]} {
        incr scan
        foreach pin {SCE SCD} {
            if {[[$inst findITerm $pin] getNet] eq "NULL"} {
                lappend loose [$inst getName]/$pin
            }
        }
    }
}
check {[llength $plain] == 0 && $scan > 0} \
    "scan: $scan scan flops, [llength $plain] plain flops[expr {[llength $plain] ? " ([lrange $plain 0 4])" : ""}]"
check {[llength $loose] == 0} "scan: [llength $loose] unconnected scan inputs[expr {[llength $loose] ? " ([lrange $loose 0 4])" : ""}]"

# Routing layers: no pin or supply wire above the level's top layer
set tech [[ord::get_db] getTech]
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set high {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[[$box getTechLayer] getRoutingLevel] > $top_level} {
                lappend high [$bterm getName]
            }
        }
    }
}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] > $top_level} {
                lappend high [$net getName]
            }
        }
    }
}
check {[llength $high] == 0} "routing layers: [llength [lsort -unique $high]] pins or supply nets above $top_layer"

# Pins: edge of each port
proc pin_edge {bterm} {
    upvar #0 die die
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    if {$box eq ""} {
        return none
    }
    if {[$box yMin] <= [$die yMin]} { return south }
    if {[$box yMax] >= [$die yMax]} { return north }
    if {[$box xMin] <= [$die xMin]} { return west }
    if {[$box xMax] >= [$die xMax]} { return east }
    return inside
}

proc pin_x {bterm} {
    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc bit_of {name} {
    if {[regexp {\[([0-9]+)\]$} $name -> bit]} {
        return $bit
    }
    return 0
}

proc expected_edge {level name} {
    if {$level eq "whf_hitfind"} {
        if {[string match sample_in* $name]} { return south }
        return north
    }
    if {[string match sample_data* $name]} { return south }
    if {[regexp {^(fcmd_|l1a_|seg_|ro_|clk$)} $name]} { return north }
    if {[regexp {^(rst_n|test_mode|scan_en|scan_in)} $name]} { return west }
    if {[string match scan_out* $name]} { return east }
    return unknown
}

set wrong {}
set samples {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set edge [pin_edge $bterm]
    set expected [expected_edge $level $name]
    if {$edge ne $expected} {
        lappend wrong "$name on $edge, plan $expected"
    }
    if {$expected eq "south"} {
        lappend samples [list [bit_of $name] [pin_x $bterm] $bterm]
    }
}
check {[llength $wrong] == 0} "pin sides: [llength $wrong] ports on the wrong edge[expr {[llength $wrong] ? " ([lrange $wrong 0 3])" : ""}]"

set order_ok 1
set previous -1
foreach sample [lsort -integer -index 0 $samples] {
    if {[lindex $sample 1] <= $previous} {
        set order_ok 0
    }
    set previous [lindex $sample 1]
}
check {$order_ok && [llength $samples] > 0} "pin order: [llength $samples] sample pins west to east in wire order"

if {$level eq "whf_top"} {
    set clk [$block findBTerm clk]
    set centre [expr {([$die xMin] + [$die xMax]) / 2}]
    check {abs([pin_x $clk] - $centre) <= 5 * $dbu} \
        [format "pins: clk %.1f um from the centre of the north edge" [um [expr {abs([pin_x $clk] - $centre)}]]]
}

# Macros
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros $inst
    }
}
if {$level eq "whf_hitfind"} {
    check {[llength $macros] == 0} "macros: [llength $macros] in the partition, plan none"
    finish
}

proc box_um {inst} {
    set box [$inst getBBox]
    return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}

set partitions {}
set banks {}
foreach inst $macros {
    set master [[$inst getMaster] getName]
    if {$master eq "whf_hitfind" && [regexp {u_hitfind_([0-9]+)} [$inst getName] -> index]} {
        dict set partitions $index $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8" && [regexp {u_bank_([0-9]+)} [$inst getName] -> index]} {
        dict set banks $index $inst
    } else {
        fail "macros: [$inst getName] ($master) is not in the plan"
    }
}
check {[lsort -integer [dict keys $partitions]] eq {0 1 2 3}} "macros: partitions u_hitfind_0 to _3"
check {[lsort -integer [dict keys $banks]] eq {0 1 2 3 4 5 6 7}} "macros: SRAMs in u_bank_0 to _7"
if {$failures} {
    finish
}

set core_lx [um [$core xMin]]
set core_ly [um [$core yMin]]
set core_ux [um [$core xMax]]

# Partitions: one row on the south edge (above the band of sample port
# buffers), west to east, channels of 50 um at most
set row_y [lindex [box_um [dict get $partitions 0]] 1]
set row_ok [expr {$row_y - $core_ly <= $halo + 3 * 2.72 + 0.01}]

set channels {}
for {set p 0} {$p < 4} {incr p} {
    set inst [dict get $partitions $p]
    lassign [box_um $inst] lx ly ux uy
    if {[$inst getOrient] ne "R0" || abs($ly - $row_y) > 0.01} {
        set row_ok 0
    }
    if {$p > 0} {
        lappend channels [expr {$lx - $previous_ux}]
    }
    set previous_ux $ux
}
check {$row_ok} [format "partitions: R0 in one row %.2f um above the south core edge" [expr {$row_y - $core_ly}]]
set channel_ok 1
foreach channel $channels {
    if {$channel <= 0 || $channel > 50.0} {
        set channel_ok 0
    }
}
check {$channel_ok} "partitions: west to east with channels [lmap c $channels {format %.1f $c}] um (0 to 50)"

# Banks: 0-3 MX in the lower row, 4-7 R0 in the upper row, 60 to 80 um channels
set rows_ok 1
set channels {}
foreach {first orient} {0 MX 4 R0} {
    set row_y [lindex [box_um [dict get $banks $first]] 1]
    for {set b $first} {$b < $first + 4} {incr b} {
        set inst [dict get $banks $b]
        lassign [box_um $inst] lx ly ux uy
        if {[$inst getOrient] ne $orient || abs($ly - $row_y) > 0.01} {
            set rows_ok 0
            fail "banks: u_bank_$b is [$inst getOrient] at y $ly, plan $orient at y $row_y"
        }
        if {$b > $first} {
            lappend channels [expr {$lx - $previous_ux}]
        }
        set previous_ux $ux
        set top_edge [expr {fmod($uy - 0.8, 6.9)}]
        if {$top_edge > 0.05 && $top_edge < 6.85} {
            set rows_ok 0
            fail [format "banks: u_bank_%d top edge %.2f um is not 0.8 um above a multiple of 6.9 um" $b $uy]
        }
    }
}
check {$rows_ok} "banks: 0-3 MX in the lower row, 4-7 R0 in the upper row, top edges on the 6.9 um grid"
check {[lindex [box_um [dict get $banks 4]] 1] > [lindex [box_um [dict get $banks 0]] 3] &&
       [lindex [box_um [dict get $banks 0]] 1] > [lindex [box_um [dict get $partitions 0]] 3]} \
    "banks: the lower row above the partitions, the upper row above the lower row"
set channel_ok 1
foreach channel $channels {
    if {$channel < 60.0 || $channel > 80.0} {
        set channel_ok 0
    }
}
check {$channel_ok} "banks: channels [lmap c $channels {format %.1f $c}] um (60 to 80)"
set west [expr {[lindex [box_um [dict get $banks 0]] 0] - $core_lx}]
set east [expr {$core_ux - [lindex [box_um [dict get $banks 3]] 2]}]
check {abs($west - $east) <= 2.0} [format "banks: array centred (%.1f um west, %.1f um east)" $west $east]

# Macros flush with the core edge, or far enough from it for a tapped row
set edge_ok 1
foreach inst $macros {
    lassign [box_um $inst] lx ly ux uy
    foreach gap [list [expr {$lx - $core_lx}] [expr {$core_ux - $ux}]] {
        if {$gap > 0.01 && $gap < $halo + 14.0} {
            set edge_ok 0
            fail [format "macros: [$inst getName] leaves a %.1f um row at the core edge" $gap]
        }
    }
}
check {$edge_ok} "macros: flush with the core edge or at least [expr {$halo + 14}] um from it"

# Keep-out: no standard cell within the halo of a macro
set intruders {}
set margin [expr {round(($halo - 0.01) * $dbu)}]
foreach macro $macros {
    set box [$macro getBBox]
    set x1 [expr {[$box xMin] - $margin}]
    set y1 [expr {[$box yMin] - $margin}]
    set x2 [expr {[$box xMax] + $margin}]
    set y2 [expr {[$box yMax] + $margin}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} continue
        set cell [$inst getBBox]
        if {[$cell xMax] > $x1 && [$cell xMin] < $x2 && [$cell yMax] > $y1 && [$cell yMin] < $y2} {
            lappend intruders "[$inst getName] near [$macro getName]"
        }
    }
}
check {[llength $intruders] == 0} \
    "keep-out: [llength $intruders] cells within $halo um of a macro[expr {[llength $intruders] ? " ([lrange $intruders 0 2])" : ""}]"

# Soft blockages over the bank channels
set soft 0
foreach blockage [$block getBlockages] {
    if {[$blockage isSoft]} {
        incr soft
    }
}
check {$soft >= 6} "keep-out: $soft soft blockages over the six bank channels"

# Pins: each sample_data bit right below its partition's sample_in pin
set misaligned 0
set wires_per_partition [expr {[llength $samples] / 40}]
foreach sample $samples {
    lassign $sample bit x bterm
    set wire [expr {$bit / 10}]
    set partition [dict get $partitions [expr {$wire / $wires_per_partition}]]
    set local [expr {($wire % $wires_per_partition) * 10 + $bit % 10}]
    set box [[$partition findITerm "sample_in\[$local\]"] getBBox]
    if {abs(([$box xMin] + [$box xMax]) / 2 - $x) > 0.5 * $dbu} {
        incr misaligned
    }
}
check {$misaligned == 0} "pins: $misaligned sample_data bits not below their partition's sample_in pin"

finish
