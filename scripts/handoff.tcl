# Hand-off views of a level from its final database. HANDOFF_VIEW is
# netlist (netlists and abstract), sdc (resolved constraints of one mode at
# one corner) or lib (Liberty view of one corner).

set view $::env(HANDOFF_VIEW)
set out $::env(HANDOFF_OUT)
if {$view ne "netlist"} {
    foreach lib $::env(HANDOFF_LIBS) {
        read_liberty $lib
    }
}
read_db $::env(HANDOFF_ODB)

# The tree builder escapes the / in the names it gives the buffers and nets
# of gated clocks (clkbuf_0_u_merger\/output_gclk). Sign-off's netlist and
# parasitics name them plain, and so do the views here.
set block [ord::get_db_block]
foreach object [concat [$block getInsts] [$block getNets]] {
    set name [$object getName]
    if {[string first "\\/" $name] >= 0} {
        $object rename [string map {"\\/" /} $name]
    }
}

if {$view eq "netlist"} {
    # Fill, tap and decap cells have no signal pin, and only the netlist with
    # supplies keeps them
    set physical {}
    foreach lib [[ord::get_db] getLibs] {
        foreach master [$lib getMasters] {
            set signals [lmap pin [$master getMTerms] { expr {[$pin getSigType] ni {POWER GROUND}} }]
            if {1 ni $signals} {
                lappend physical [$master getName]
            }
        }
    }
    write_verilog -remove_cells $physical $out.v
    write_verilog -include_pwr_gnd $out.pg.v
    write_abstract_lef -bloat_occupied_layers $out.abstract.lef
    exit
}

# Sign-off's SPEF divides its hierarchy with |. It is read again after the
# SDC, because a load set after the first arrival query is timed wrongly
# until then.
proc read_parasitics {} {
    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(HANDOFF_SPEF)] 1]
    read_spef $::env(HANDOFF_SPEF)
    sta::set_path_divider /
}
read_parasitics
set ::clock_tree_built 1

if {$view eq "sdc"} {
    set ::env(SIGNOFF_MODE) $::env(HANDOFF_MODE)
    source $::env(HANDOFF_SDC)

    # The units go at the top, for tools whose libraries use others
    set_cmd_units -time ns -capacitance pF
    write_sdc -no_timestamp -digits 6 $out
    set handle [open $out]
    set text [read $handle]
    close $handle
    set handle [open $out w]
    puts -nonewline $handle "set_units -time ns -capacitance pF\n$text"
    close $handle
    exit
}

# Func only, and without the input drivers: write_timing_model would count
# the clock port's driver into every arc
proc set_driving_cell {args} {}
set ::env(SIGNOFF_MODE) func
source $::env(HANDOFF_SDC)
set_propagated_clock [all_clocks]
set_clock_latency -source 0 [all_clocks]
read_parasitics
write_timing_model -library_name $::env(HANDOFF_LIBRARY) $out
