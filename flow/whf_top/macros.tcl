# Macro placement of the top, from the data flow
#
# South to north: a two-row band for the sample port buffers, the four
# partitions in one row along the south edge (u_hitfind_0 to _3 west to
# east), a band for the lower banks' port-1
# capture registers, banks 0-3 mirrored (MX) so that port 0 faces north, the
# hub, banks 4-7 unflipped (R0) with port 0 facing south, and a north band.
# Macros are found by master; the stock macro placer is not used.

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_ly [expr {[$core yMin] / double($dbu)}]
set core_ux [expr {[$core xMax] / double($dbu)}]
set core_uy [expr {[$core yMax] / double($dbu)}]
set core_w [expr {$core_ux - $core_lx}]

set site_w 0.46
set row_h 2.72
set halo $::env(MACRO_HALO)
set shortest_row 14.0

set buffer_rows 2
set partition_gap 40.0
set bank_gap 70.0
set south_band 60.0
set north_band 90.0
set mouth 20.0

# Instances by master, indexed by the number in their name
set partitions {}
set banks {}
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {$master eq "whf_hitfind"} {
        if {![regexp {u_hitfind_([0-9]+)} [$inst getName] -> index]} {
            error "macros.tcl: partition [$inst getName] has no u_hitfind_N in its name"
        }
        dict set partitions $index $inst
    } elseif {$master eq "sky130_sram_1kbyte_1rw1r_32x256_8"} {
        if {![regexp {u_bank_([0-9]+)} [$inst getName] -> index]} {
            error "macros.tcl: SRAM [$inst getName] has no u_bank_N in its name"
        }
        dict set banks $index $inst
    }
}
if {[lsort -integer [dict keys $partitions]] ne {0 1 2 3}} {
    error "macros.tcl: expected partitions u_hitfind_0 to _3, found [dict keys $partitions]"
}
if {[lsort -integer [dict keys $banks]] ne {0 1 2 3 4 5 6 7}} {
    error "macros.tcl: expected SRAMs in u_bank_0 to _7, found [dict keys $banks]"
}

proc snap {value grid} {
    return [expr {round($value / $grid) * $grid}]
}

proc place_at {inst x y orient} {
    set dbu [[ord::get_db_block] getDbUnitsPerMicron]
    $inst setOrient $orient
    $inst setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
    $inst setPlacementStatus FIRM
}

# Partitions: one row along the south edge, centred. Below it, two cell rows
# clear of the keep-out hold the sample_data port buffers right above their
# pins; without them each buffer lands off the partition and drags its net
# across partitions, which block met1 to met4 (15,000 gcells of overflow).
# The rows beside the row's ends must stay at least 14 um long after the
# keep-out, so that they get taps; otherwise the row starts flush at the
# west edge.
set master [[dict get $partitions 0] getMaster]
set part_w [expr {[$master getWidth] / double($dbu)}]
set part_h [expr {[$master getHeight] / double($dbu)}]
set row_w [expr {4 * $part_w + 3 * $partition_gap}]
if {$row_w > $core_w} {
    error [format "macros.tcl: partition row %.1f um is wider than the core (%.1f um)" $row_w $core_w]
}
set side [expr {($core_w - $row_w) / 2.0}]
if {$side < $halo + $shortest_row} {
    set side 0.0
}
set part_y [expr {$core_ly + ceil(($halo + $buffer_rows * $row_h) / $row_h) * $row_h}]
for {set p 0} {$p < 4} {incr p} {
    set x [snap [expr {$core_lx + $side + $p * ($part_w + $partition_gap)}] $site_w]
    place_at [dict get $partitions $p] $x $part_y R0
}
set part_top [expr {$part_y + $part_h}]

# Banks: two rows of four, centred, 70 um channels. An SRAM's top edge sits
# 0.8 um above a multiple of 6.9 um, where global routing passed at its pins.
set master [[dict get $banks 0] getMaster]
set bank_w [expr {[$master getWidth] / double($dbu)}]
set bank_h [expr {[$master getHeight] / double($dbu)}]
set array_w [expr {4 * $bank_w + 3 * $bank_gap}]
set array_lx [snap [expr {$core_lx + ($core_w - $array_w) / 2.0}] $site_w]

set lower_top [expr {ceil(($part_top + $south_band + $bank_h - 0.8) / 6.9) * 6.9 + 0.8}]
set lower_y [expr {$lower_top - $bank_h}]
set upper_top [expr {floor(($core_uy - $north_band - 0.8) / 6.9) * 6.9 + 0.8}]
set upper_y [expr {$upper_top - $bank_h}]
set hub_h [expr {$upper_y - $lower_top}]
if {$hub_h < 150.0} {
    error [format "macros.tcl: the hub between the bank rows is %.1f um, less than 150 um" $hub_h]
}

for {set b 0} {$b < 4} {incr b} {
    set x [snap [expr {$array_lx + $b * ($bank_w + $bank_gap)}] $site_w]
    place_at [dict get $banks $b] $x $lower_y MX
    place_at [dict get $banks [expr {$b + 4}]] $x $upper_y R0
}

# Soft blockages over the channels between banks and their mouths, so that
# the placer leaves them to the wires that come up through them
for {set b 0} {$b < 3} {incr b} {
    set x1 [expr {$array_lx + ($b + 1) * $bank_w + $b * $bank_gap}]
    set x2 [expr {$x1 + $bank_gap}]
    foreach y1 [list [expr {$lower_y - $mouth}] [expr {$upper_y - $mouth}]] {
        set y2 [expr {$y1 + $bank_h + 2 * $mouth}]
        set blockage [odb::dbBlockage_create $block \
            [expr {round($x1 * $dbu)}] [expr {round($y1 * $dbu)}] \
            [expr {round($x2 * $dbu)}] [expr {round($y2 * $dbu)}]]
        $blockage setSoft
    }
}

puts [format "macros.tcl: partitions %.1f x %.1f um from x %.1f, banks at y %.1f (MX) and %.1f (R0), hub %.1f um" \
    $part_w $part_h [expr {$core_lx + $side}] $lower_y $upper_y $hub_h]
