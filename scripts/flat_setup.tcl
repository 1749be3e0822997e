# One flat sta session of both levels, for one mode and corner

# Inputs. In the SPEF paths CORNER stands for the corner, and both empty
# time the design without parasitics.
foreach name {FLAT_MODE FLAT_CORNER FLAT_TOP_NETLIST FLAT_PARTITION_NETLIST FLAT_CLOCKS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "$name is not set"
    }
}
set mode $::env(FLAT_MODE)
set corner $::env(FLAT_CORNER)
set top_spef [string map [list CORNER $corner] [expr {[info exists ::env(FLAT_TOP_SPEF)] ? $::env(FLAT_TOP_SPEF) : ""}]]
set partition_spef [string map [list CORNER $corner] [expr {[info exists ::env(FLAT_PARTITION_SPEF)] ? $::env(FLAT_PARTITION_SPEF) : ""}]]
if {($top_spef eq "") != ($partition_spef eq "")} {
    error "give parasitics for both levels or for neither"
}
foreach file [list $::env(FLAT_TOP_NETLIST) $::env(FLAT_PARTITION_NETLIST) $top_spef $partition_spef] {
    if {$file ne "" && ![file exists $file]} {
        error "missing $file"
    }
}

# Libraries: the kit's cells at the corner, and the SRAM's typical view,
# which the SDC derates by 10%
set cell_libs $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
switch -- $corner {
    ss_100C_1v60 { read_liberty $cell_libs/sky130_fd_sc_hd__ss_100C_1v60.lib }
    ff_n40C_1v95 { read_liberty $cell_libs/sky130_fd_sc_hd__ff_n40C_1v95.lib }
    default { error "unknown corner $corner" }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/lib/sky130_sram_1kbyte_1rw1r_32x256_8_TT_1p8V_25C.lib

# Netlists: no Liberty view of the partition is loaded, so its instances
# link to the partition's own netlist
read_verilog $::env(FLAT_PARTITION_NETLIST)
read_verilog $::env(FLAT_TOP_NETLIST)
link_design whf_top

# Every leaf must have a Liberty cell. Only cells without signal pins (taps,
# fill, decap) may stand as black boxes.
set partitions {}
set black_boxes {}
foreach inst [get_cells -hierarchical *] {
    if {[get_property $inst is_hierarchical]} {
        if {[get_property $inst ref_name] eq "whf_hitfind"} {
            lappend partitions [get_full_name $inst]
        }
        continue
    }
    if {[get_property $inst liberty_cell] eq "" && [llength [get_pins -quiet -of_objects $inst]] > 0} {
        lappend black_boxes "[get_full_name $inst] ([get_property $inst ref_name])"
    }
}
if {[llength $partitions] != 4} {
    error "whf_top holds [llength $partitions] instances of the partition's netlist, not 4"
}
if {[llength $black_boxes]} {
    error "[llength $black_boxes] instances have no Liberty cell: [lrange $black_boxes 0 4]"
}

# Parasitics before constraints, each read once, because a second read of a
# partition's SPEF adds its capacitance again. The SDC measures the clock
# arrival for its port budgets, which needs the wires. It sets its loads
# before that first timing, and a load set after it would not be seen.
#
# The top's SPEF goes first: a partition's SPEF read with -path adds its side
# of each net across the edge to the network that the top's left on the net
# outside, while the top's would replace the partition's side
if {$top_spef ne ""} {
    read_spef $top_spef
    foreach p {0 1 2 3} {
        read_spef -path u_hitfind_$p $partition_spef
    }
}
set parasitics [expr {$top_spef eq "" ? "none" : "$top_spef, $partition_spef"}]

# Sign-off picks the reference register of the port budgets from the top's
# own flops, with the partitions and SRAMs as macros. While the SDC is read,
# all_registers leaves out the registers inside the partitions and the SRAMs
# so that the SDC picks the same register.
rename ::sta::all_registers ::sta::all_registers_flat
proc ::sta::all_registers {args} {
    set pins [expr {[lsearch -regexp $args {^-(data|clock|async|output)_pins$}] >= 0}]
    lmap object [all_registers_flat {*}$args] {
        set inst [expr {$pins ? [$object instance] : $object}]
        if {[lindex [split [get_full_name $inst] /] 0] in $::partitions} continue
        if {[get_property [get_property $inst liberty_cell] is_memory]} continue
        set object
    }
}
set ::env(SIGNOFF_MODE) $mode
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set ::clock_tree_built 1
} elseif {$::env(FLAT_CLOCKS) ne "ideal"} {
    error "FLAT_CLOCKS is $::env(FLAT_CLOCKS), not propagated or ideal"
}
try {
    read_sdc constraints/whf_top.sdc
} finally {
    rename ::sta::all_registers {}
    rename ::sta::all_registers_flat ::sta::all_registers
}
if {$::env(FLAT_CLOCKS) eq "propagated"} {
    set_propagated_clock [all_clocks]
}
set sta_recovery_removal_checks_enabled 1
