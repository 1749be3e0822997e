source $::env(FLOW_DIR)/padding.tcl

# SRAM and partition clock pins are left out of the tree and are joined to
# it by flow/whf_top/post_cts.tcl. With them on its macro tree, the builder
# clocked the SRAMs 1.5 ns ahead of the registers, and the clock gates
# 3.3 ns ahead of the registers that they gate, behind 2.4 ns of delay
# buffers that balanced the partitions' insertion delay.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    switch -- [[$inst getMaster] getName] {
        sky130_sram_1kbyte_1rw1r_32x256_8 { set names {clk0 clk1} }
        whf_hitfind { set names {clk} }
        default { continue }
    }
    foreach name $names {
        set iterm [$inst findITerm $name]
        lappend ::macro_clock_pins [list $inst $name]
        $iterm disconnect
    }
}
puts "pre_cts.tcl: [llength $::macro_clock_pins] macro clock pins taken off the clock net"

# Clock gates with many registers: the tree behind such a gate was 1.8 ns
# deep (250 registers across the segment builder), and the gate has to be
# clocked that much ahead of the registers that drive its enable. Each gate
# keeps at most 24 registers, the nearest ones; clones with the same inputs
# take the rest, and every gate stands at the centre of its registers unless
# that is more than 300 um from the cell that drives its enable.
proc register_groups {pins} {
    if {[llength $pins] <= 24} {
        return [list $pins]
    }
    set xs [lmap pin $pins {lindex $pin 1}]
    set ys [lmap pin $pins {lindex $pin 2}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $pins]
    set half [expr {[llength $sorted] / 2}]
    return [concat [register_groups [lrange $sorted 0 [expr {$half - 1}]]] \
        [register_groups [lrange $sorted $half end]]]
}

# The cell that drives a gate's enable, behind any buffers that repair
# placed on the way, and those buffers (empty for a port)
proc enable_source {gate} {
    set net [[$gate findITerm GATE] getNet]
    set buffers {}
    while {$net ne "NULL"} {
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq ""} {
            return {}
        }
        if {![regexp {__buf_[0-9]+$} [[$driver getMaster] getName]]} {
            return [list {*}[$driver getLocation] $buffers]
        }
        lappend buffers [$driver getName]
        set net [[$driver findITerm A] getNet]
    }
    return {}
}

set block [ord::get_db_block]
set gate_reach [expr {300 * [$block getDbUnitsPerMicron]}]
set unbuffer {}
set pulled 0
set clones 0
set split 0
foreach gate [$block getInsts] {
    if {![regexp {__s?dlclkp_} [[$gate getMaster] getName]]} continue
    set output [[$gate findITerm GCLK] getNet]
    set pins {}
    foreach iterm [$output getITerms] {
        if {[$iterm isInputSignal]} {
            lappend pins [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    set groups [register_groups $pins]
    if {[llength $groups] > 1} {
        incr split
    }
    foreach group $groups index [lsearch -all $groups *] {
        if {$index == 0} {
            set cell $gate
        } else {
            set cell [odb::dbInst_create $block [$gate getMaster] gate_clone_$clones]
            incr clones
            foreach iterm [$gate getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    [$cell findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
                }
            }
            set net [odb::dbNet_create $block [$cell getName]_gclk]
            $net setSigType CLOCK
            [$cell findITerm GCLK] connect $net
            foreach pin $group {
                set iterm [lindex $pin 0]
                $iterm disconnect
                $iterm connect $net
            }
        }
        set xs [lmap pin $group {lindex $pin 1}]
        set ys [lmap pin $group {lindex $pin 2}]
        set x [expr {[tcl::mathop::+ {*}$xs] / [llength $xs] - [[$cell getMaster] getWidth] / 2}]
        set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]

        # A gate far from the cell that drives its enable moves towards it,
        # so that the tree below the gate, not the enable, spans the distance.
        # The enable's buffers go, and repair places new ones.
        set source [enable_source $cell]
        if {$source ne ""} {
            lassign $source source_x source_y buffers
            set distance [expr {hypot($x - $source_x, $y - $source_y)}]
            if {$distance > $gate_reach} {
                set scale [expr {$gate_reach / $distance}]
                set x [expr {round($source_x + ($x - $source_x) * $scale)}]
                set y [expr {round($source_y + ($y - $source_y) * $scale)}]
                lappend unbuffer {*}$buffers
                incr pulled
            }
        }
        $cell setLocation $x $y
        $cell setPlacementStatus PLACED
    }
}
set unbuffer [lsort -unique $unbuffer]
puts "pre_cts.tcl: $split clock gates split, $clones clones added, $pulled gates moved towards their enable, [llength $unbuffer] enable buffers removed"
# The stage applies the platform's excluded cells only after this hook, and
# repair must not take them (probec_p_8 has a supply pin that joins no grid)
if {[llength $unbuffer] > 0} {
    set_dont_use $::env(DONT_USE_CELLS)
    remove_buffers {*}$unbuffer
    estimate_parasitics -placement
    repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
    detailed_placement
}
global_connect
