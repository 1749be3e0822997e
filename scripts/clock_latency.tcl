# Clock insertion delay and skew of the top's sink groups, one corner a
# session (openroad -exit -no_init scripts/clock_latency.tcl)
#
# Inputs (environment): LATENCY_ODB (the routed database), LATENCY_SPEF
# (its parasitics at the corner, or "none" to estimate them from the
# placement), LATENCY_LIBS (Liberty files of the corner: cells, SRAM, the
# partition's view), LATENCY_SDC, LATENCY_CORNER (a name), LATENCY_OUT
# (a report file). Func mode.
#
# Groups: the partitions' clk pins and, behind them, their flops (pin
# arrival plus the view's clock tree path), top registers clocked straight
# from the tree, top registers behind a clock gate, the clock gates' CLK
# pins, the SRAM clock pins. Arrival is the latest rising edge at the pin,
# without the constraints' derates, and counts the driving cell that the
# constraints put on the clock port.
# A group with no pin, or a pin with no arrival, fails the run.

foreach name {LATENCY_ODB LATENCY_SPEF LATENCY_LIBS LATENCY_SDC LATENCY_CORNER LATENCY_OUT} {
    if {![info exists ::env($name)]} {
        error "clock_latency.tcl: $name is not set"
    }
}
foreach lib $::env(LATENCY_LIBS) {
    read_liberty $lib
}
read_db $::env(LATENCY_ODB)
if {$::env(LATENCY_SPEF) eq "none"} {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
    set parasitics "estimated from placement"
} else {
    set spef $::env(LATENCY_SPEF)
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    set parasitics [file tail $spef]
}
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

# Nominal delays: the constraints' 5% late derate would inflate every
# arrival by 5%
unset_timing_derate

proc arrival {pin} {
    set value [get_property $pin arrival_max_rise]
    if {$value eq "" || ![string is double $value] || abs($value) > 1e6} {
        error "clock_latency.tcl: no clock arrival at [get_full_name $pin]"
    }
    return $value
}

# The partition view's clock tree path (min and max), from its Liberty
set tree {}
set view [lsearch -inline $::env(LATENCY_LIBS) *whf_hitfind_*.lib]
if {$view ne ""} {
    set handle [open $view]
    set text [read $handle]
    close $handle
    set pattern {timing_type : SIDE_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)}
    if {[regexp [string map {SIDE min} $pattern] $text -> early]
        && [regexp [string map {SIDE max} $pattern] $text -> late]} {
        set tree [list $early $late]
    }
}

set groups {partition_pins partition_flops ungated_registers gated_registers clock_gates sram_pins}
foreach group $groups {
    set values($group) {}
}
foreach inst [get_cells -hierarchical *] {
    set ref [get_property $inst ref_name]
    set name [get_full_name $inst]
    if {$ref eq "whf_hitfind"} {
        set pin [get_pins $name/clk]
        set a [arrival $pin]
        lappend values(partition_pins) $a
        if {[llength $tree]} {
            lappend values(partition_flops) [expr {$a + [lindex $tree 0]}] [expr {$a + [lindex $tree 1]}]
        }
    } elseif {[string match sky130_sram_* $ref]} {
        foreach port {clk0 clk1} {
            lappend values(sram_pins) [arrival [get_pins $name/$port]]
        }
    } elseif {[regexp {__s?dlclkp_} $ref]} {
        lappend values(clock_gates) [arrival [get_pins $name/CLK]]
    }
}
# Registers: clock pins of sequential cells, split by whether a clock gate
# lies between them and the root
foreach pin [all_registers -clock_pins] {
    set inst [get_cells -of_objects $pin]
    set ref [get_property $inst ref_name]
    if {$ref eq "whf_hitfind" || [string match sky130_sram_* $ref] || [regexp {__s?dlclkp_} $ref]} continue
    set gated 0
    set net [get_nets -of_objects $pin]
    # Walk up the tree's buffers to the root, looking for a gate
    for {set depth 0} {$depth < 64} {incr depth} {
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} break
        set cell [get_cells -of_objects $driver]
        set driver_ref [get_property $cell ref_name]
        if {[regexp {__s?dlclkp_} $driver_ref]} {
            set gated 1
            break
        }
        set input [get_pins -quiet [get_full_name $cell]/A]
        if {$input eq ""} break
        set net [get_nets -of_objects $input]
    }
    lappend values([expr {$gated ? "gated_registers" : "ungated_registers"}]) [arrival $pin]
}

set out [open $::env(LATENCY_OUT) w]
puts $out "# Clock insertion delay (latest rising arrival, ns, without derates) by sink group"
puts $out "# corner $::env(LATENCY_CORNER), database [file tail $::env(LATENCY_ODB)], parasitics $parasitics"
if {[llength $tree]} {
    puts $out "# partition flops: clk pin arrival plus the view's clock tree path ([join $tree { to }] ns)"
} else {
    puts $out "# partition flops: no partition view with a clock tree path among the Liberty files"
}
puts $out [format "%-18s %6s %8s %8s %8s %8s" group pins min mean max skew]
set failed 0
foreach group $groups {
    set list $values($group)
    if {![llength $list]} {
        puts $out [format "%-18s %6d %s" $group 0 "no pins found"]
        set failed 1
        continue
    }
    set sorted [lsort -real $list]
    set min [lindex $sorted 0]
    set max [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$list] / double([llength $list])}]
    set count [llength $list]
    if {$group eq "partition_flops"} {
        set count [expr {$count / 2}]
    }
    puts $out [format "%-18s %6d %8.3f %8.3f %8.3f %8.3f" $group $count $min $mean $max [expr {$max - $min}]]
}
close $out
if {$failed} {
    puts "CLOCK LATENCY FAIL (a sink group has no pins, see $::env(LATENCY_OUT))"
    exit 1
}
puts "CLOCK LATENCY PASS ($::env(LATENCY_CORNER), $parasitics)"
