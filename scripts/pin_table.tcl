# Pin order and budgets of whf_hitfind for chip integration: doc/partition_pins.rst

set odb [expr {[info exists ::env(PIN_TABLE_ODB)] ? $::env(PIN_TABLE_ODB) \
    : "build/whf_hitfind/orfs/results/sky130hd/whf_hitfind/base/6_final.odb"}]
set out [expr {[info exists ::env(PIN_TABLE_OUT)] ? $::env(PIN_TABLE_OUT) : "doc/partition_pins.rst"}]
set work [expr {[info exists ::env(PIN_TABLE_WORK)] ? $::env(PIN_TABLE_WORK) : "build/pin-table"}]
set sdc constraints/whf_hitfind.sdc
set modes {func shift}

foreach file [list $odb $sdc] {
    if {![file exists $file]} {
        error "pin_table.tcl: $file is missing"
    }
}
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
read_db $odb

# Constraints of one mode, as sign-off reads them, written out resolved.
# The SDC's budgets take a reference pin that OpenSTA can't replace, so
# each mode gets a session of its own.
if {[info exists ::env(PIN_TABLE_MODE)]} {
    set ::env(SIGNOFF_MODE) $::env(PIN_TABLE_MODE)
    set ::clock_tree_built 1
    read_sdc $sdc
    write_sdc -no_timestamp -digits 4 $work/$::env(PIN_TABLE_MODE).sdc
    exit 0
}

# Sessions
source [file join [file dirname [info script]] sessions.tcl]
file mkdir $work
set sessions {}
foreach mode $modes {
    file delete $work/$mode.sdc
    lappend sessions [list pin_table_$mode [list PIN_TABLE_MODE $mode]]
}
set failures [run_sessions [list openroad -exit -no_init -threads 1 [info script]] $work $sessions]
if {[llength $failures]} {
    error "pin_table.tcl: [join $failures {; }]"
}

# Budgets from the written SDC: {port {input|output|max_delay|case {min max} value}}.
# Sets referenced when a delay counts from a register's clock pin.
# Commands that set no port budget are named and skipped, anything else stops the table.
proc read_budgets {file} {
    set parser [interp create]
    $parser eval {
        set found {}
        set referenced 0
        foreach command {current_design create_clock set_clock_uncertainty set_propagated_clock set_false_path
                set_load set_driving_cell set_timing_derate set_clock_latency set_clock_transition} {
            proc $command {args} {}
        }
        proc get_ports {names} { return $names }
        proc get_pins {names} { return $names }
        proc get_clocks {names} { return $names }

        proc delay {kind arguments} {
            set sides {}
            set objects {}
            set value ""
            for {set index 0} {$index < [llength $arguments]} {incr index} {
                set word [lindex $arguments $index]
                switch -- $word {
                    -clock { incr index }
                    -reference_pin { incr index; set ::referenced 1 }
                    -add_delay - -rise - -fall {}
                    -min - -max { lappend sides [string range $word 1 end] }
                    default {
                        if {[string index $word 0] eq "-"} {
                            error "set_${kind}_delay: unexpected option $word"
                        } elseif {$value eq ""} {
                            set value $word
                        } else {
                            set objects [concat $objects $word]
                        }
                    }
                }
            }
            if {![llength $sides]} {
                set sides {min max}
            }
            foreach port $objects {
                foreach side $sides {
                    dict lappend ::found $port [list $kind $side $value]
                }
            }
        }
        proc set_input_delay {args} { delay input $args }
        proc set_output_delay {args} { delay output $args }

        proc set_max_delay {args} {
            set from {}
            for {set index 0} {$index < [llength $args] - 1} {incr index} {
                switch -- [lindex $args $index] {
                    -ignore_clock_latency {}
                    -from { set from [lindex $args [incr index]] }
                    default { error "set_max_delay: unexpected option [lindex $args $index]" }
                }
            }
            foreach port $from {
                dict lappend ::found $port [list max_delay max [lindex $args end]]
            }
        }

        proc set_case_analysis {value ports} {
            foreach port $ports {
                dict lappend ::found $port [list case held $value]
            }
        }
    }
    $parser eval [list source $file]
    set found [$parser eval {set found}]
    if {[$parser eval {set referenced}]} {
        set ::referenced 1
    }
    interp delete $parser
    return $found
}

# Budget text of one port, e.g. "7.50 / 0.00" for max and min input delay
proc budget_text {entries} {
    set words {}
    foreach kind {input output} {
        set values {}
        foreach side {max min} {
            set seen [lsort -unique -real [lmap entry $entries {
                if {[lrange $entry 0 1] ne [list $kind $side]} continue
                lindex $entry 2
            }]]
            if {[llength $seen] > 1} {
                error "pin_table.tcl: $kind $side delays differ between rise and fall: $seen"
            }
            if {[llength $seen]} {
                lappend values [format %.2f $seen]
            }
        }
        if {[llength $values] == 1} {
            error "pin_table.tcl: an $kind delay without both -max and -min"
        }
        if {[llength $values]} {
            lappend words [join $values " / "]
        }
    }
    foreach entry $entries {
        switch -- [lindex $entry 0] {
            max_delay { lappend words [format "max delay %.2f" [lindex $entry 2]] }
            case { lappend words "held [lindex $entry 2]" }
        }
    }
    return [join $words ", "]
}

set referenced 0
foreach mode $modes {
    if {![file exists $work/$mode.sdc]} {
        error "pin_table.tcl: the $mode session wrote no $work/$mode.sdc"
    }
    set budgets($mode) [read_budgets $work/$mode.sdc]
}

# Register data pins are those with a setup check, which leaves out the
# asynchronous resets and sets
set data_pins {}
foreach pin [all_registers -edge_triggered -data_pins] {
    set edges [[lindex [$pin vertices] 0] in_edge_iterator]
    while {[$edges has_next]} {
        if {[[$edges next] role] eq "setup"} {
            dict set data_pins [get_full_name $pin] 1
            break
        }
    }
    $edges finish
}
set registers {}
foreach cell [all_registers -edge_triggered -cells] {
    dict set registers [get_full_name $cell] 1
}

proc is_buffer {cell} {
    set lib_cell [get_lib_cells -quiet -of_objects $cell]
    return [expr {$lib_cell ne "" && [$lib_cell is_buffer]}]
}

source [file join [file dirname [info script]] wire_ends.tcl]

# Pins only
proc wired {pin direction} {
    return [dict keys [wire_ends $pin $direction]]
}

# Cell family without library prefix and drive strength, e.g. dlygate4sd3
proc family {cell} {
    regsub {_[0-9]+$} [regsub {^sky130_fd_sc_hd__} [get_property $cell ref_name] ""] "" name
    return $name
}

# What an input reaches through buffers: {buffers other_loads}, buffers as
# one list of cell families for each level, other loads as family/pin.
# Antenna diodes have no output and load nothing.
proc input_loads {driver depth} {
    global data_pins
    set buffers {}
    set others {}
    set reached 0
    foreach pin [wired $driver out] {
        set cell [get_cells -of_objects $pin]
        set output [get_pins -quiet -of_objects $cell -filter "direction == output"]
        if {[get_lib_cells -quiet -of_objects $cell] ne "" && $output eq ""} {
            continue
        }
        if {[is_buffer $cell]} {
            lassign [input_loads $output [expr {$depth + 1}]] below more
            set level [lsort -unique [concat [lindex $buffers 0] [family $cell]]]
            set buffers [list $level {*}[merge_levels [lrange $buffers 1 end] $below]]
            set others [concat $others $more]
        } elseif {[dict exists $data_pins [get_full_name $pin]]} {
            set reached 1
        } elseif {[get_property $pin is_register_clock]} {
            lappend others clock
        } else {
            lappend others [family $cell]/[get_property $pin lib_pin_name]
        }
    }
    if {!$reached && ![llength $buffers] && ![llength $others]} {
        lappend others unread
    }
    return [list $buffers $others]
}

proc merge_levels {one two} {
    set merged {}
    for {set index 0} {$index < max([llength $one], [llength $two])} {incr index} {
        lappend merged [lsort -unique [concat [lindex $one $index] [lindex $two $index]]]
    }
    return $merged
}

# What drives an output through buffers: {buffers driver}, driver register or family/pin
proc output_driver {load} {
    global registers
    set drivers [wired $load in]
    if {[llength $drivers] != 1} {
        return [list {} "[llength $drivers] drivers"]
    }
    set cell [get_cells -of_objects $drivers]
    if {[is_buffer $cell]} {
        lassign [output_driver [get_pins -of_objects $cell -filter "direction == input"]] buffers driver
        return [list [concat $buffers [list [family $cell]]] $driver]
    }
    if {[dict exists $registers [get_full_name $cell]]} {
        return [list {} register]
    }
    return [list {} [family $cell]/[get_property $drivers lib_pin_name]]
}

# A port counts as registered with a flop at most one buffer from the pin,
# e.g. "yes, buf" or "no, 2 buffers (dlygate4sd3, buf)"
proc registered {name} {
    set pin [sta::find_pin $name]
    if {[get_property [get_ports $name] direction] eq "input"} {
        lassign [input_loads $pin 0] buffers others
        set others [lsort -unique $others]
        if {"clock" in $others} {
            return clock
        }
        if {"unread" in $others} {
            return "no, unread"
        }
        if {[llength $others]} {
            return "no, reaches [join $others {, }]"
        }
    } else {
        lassign [output_driver $pin] buffers driver
        if {[string match conb/* $driver]} {
            return "no, tied"
        }
        if {$driver ne "register"} {
            return "no, from $driver"
        }
    }
    set cells [join [lmap level $buffers { join $level / }] ", "]
    if {[llength $buffers] == 0} {
        return yes
    } elseif {[llength $buffers] == 1} {
        return "yes, $cells"
    }
    return "no, [llength $buffers] buffers ($cells)"
}

# Pins on the die edges
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set layers {}
    set boxes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            lappend layers [[$box getTechLayer] getName]
            lappend boxes $box
        }
    }
    if {![llength $boxes]} {
        error "pin_table.tcl: $name has no pin shape"
    }
    set box [lindex $boxes 0]
    if {[$box yMax] == [$die yMax]} {
        set side north
    } elseif {[$box yMin] == [$die yMin]} {
        set side south
    } elseif {[$box xMax] == [$die xMax]} {
        set side east
    } elseif {[$box xMin] == [$die xMin]} {
        set side west
    } else {
        error "pin_table.tcl: $name is on no die edge"
    }
    # Position along the edge, in database units doubled to stay whole
    if {$side in {north south}} {
        set along [expr {[$box xMin] + [$box xMax]}]
    } else {
        set along [expr {[$box yMin] + [$box yMax]}]
    }
    set budget {}
    foreach mode $modes {
        set entries [expr {[dict exists $budgets($mode) $name] ? [dict get $budgets($mode) $name] : {}}]
        set text [budget_text $entries]
        if {$text eq ""} {
            set text [expr {$name eq "clk" ? "clock" : "none"}]
        }
        lappend budget $text
    }
    lappend pins [dict create name $name direction [string tolower [$bterm getIoType]] side $side \
        layer [join [lsort -unique $layers] /] along $along budget $budget registered [registered $name]]
}

# Order along each edge, from 1 at the west or south end
set sides {north east south west}
set ordered {}
foreach side $sides {
    set edge_pins [lsort -integer -command {apply {{a b} {expr {[dict get $a along] - [dict get $b along]}}}} \
        [lmap pin $pins { expr {[dict get $pin side] eq $side ? $pin : [continue]} }]]
    set order 0
    foreach pin $edge_pins {
        dict set pin order [incr order]
        lappend ordered $pin
    }
}

# Rows: neighbouring bits of one bus with the same attributes and an even
# pitch share a row
proc same_row {row pin} {
    if {![regexp {^(.+)\[(\d+)\]$} [dict get $pin name] -> base bit]} {
        return 0
    }
    if {[dict get $row base] ne $base} {
        return 0
    }
    foreach key {direction side layer budget registered} {
        if {[dict get $row $key] ne [dict get $pin $key]} {
            return 0
        }
    }
    set step [expr {$bit - [dict get $row last_bit]}]
    set pitch [expr {[dict get $pin along] - [dict get $row last_along]}]
    if {abs($step) != 1 || [dict get $pin order] != [dict get $row last_order] + 1} {
        return 0
    }
    if {[dict get $row count] > 1 && ($step != [dict get $row step] || $pitch != [dict get $row pitch])} {
        return 0
    }
    return 1
}

set rows {}
set row {}
foreach pin $ordered {
    if {[llength $row] && [same_row $row $pin]} {
        regexp {\[(\d+)\]$} [dict get $pin name] -> bit
        dict set row step [expr {$bit - [dict get $row last_bit]}]
        dict set row pitch [expr {[dict get $pin along] - [dict get $row last_along]}]
        dict set row last_bit $bit
        dict set row last_along [dict get $pin along]
        dict set row last_order [dict get $pin order]
        dict incr row count
        continue
    }
    if {[llength $row]} {
        lappend rows $row
    }
    set row $pin
    set base [dict get $pin name]
    set bit ""
    regexp {^(.+)\[(\d+)\]$} [dict get $pin name] -> base bit
    dict set row base $base
    dict set row first_bit $bit
    dict set row last_bit $bit
    dict set row first_along [dict get $pin along]
    dict set row last_along [dict get $pin along]
    dict set row first_order [dict get $pin order]
    dict set row last_order [dict get $pin order]
    dict set row count 1
}
lappend rows $row

proc um {along} {
    global dbu
    return [format %.3f [expr {$along / 2.0 / $dbu}]]
}

set header {pin direction side layer order {position (um)} {pitch (um)} {func (ns)} {shift (ns)} registered}
set table {}
foreach row $rows {
    if {[dict get $row count] == 1} {
        set name [dict get $row name]
        set order [dict get $row first_order]
        set position [um [dict get $row first_along]]
        set pitch ""
    } else {
        set name "[dict get $row base]\[[dict get $row first_bit]:[dict get $row last_bit]\]"
        set order "[dict get $row first_order] to [dict get $row last_order]"
        set position "[um [dict get $row first_along]] to [um [dict get $row last_along]]"
        set pitch [um [dict get $row pitch]]
    }
    lappend table [list "``$name``" [dict get $row direction] [dict get $row side] [dict get $row layer] \
        $order $position $pitch {*}[dict get $row budget] [dict get $row registered]]
}

set widths [lmap title $header { string length $title }]
foreach line $table {
    set widths [lmap width $widths cell $line { expr {max($width, [string length $cell])} }]
}
set rule [join [lmap width $widths { string repeat = $width }] "  "]
proc table_line {cells widths} {
    return [string trimright [join [lmap cell $cells width $widths { format "%-*s" $width $cell }] "  "]]
}

set counts {}
foreach pin $ordered {
    dict incr counts [dict get $pin side]
}
set edges [lmap side $sides { expr {[dict exists $counts $side] ? "[dict get $counts $side] on the $side edge" : [continue]} }]
set edges [expr {[llength $edges] > 1 ? "[join [lrange $edges 0 end-1] {, }] and [lindex $edges end]" : $edges}]

proc wrap {text} {
    set lines {}
    set line ""
    foreach word [regexp -all -inline {\S+} $text] {
        if {$line ne "" && [string length "$line $word"] > 76} {
            lappend lines $line
            set line $word
        } else {
            set line [string trimleft "$line $word"]
        }
    }
    return [join [concat $lines [list $line]] "\n"]
}

# Document
file mkdir [file dirname $out]
set handle [open $out.tmp w]
puts $handle ".. Generated by scripts/pin_table.tcl (make pin-table) from the partition's"
puts $handle "   final database and constraints. Do not edit by hand."
puts $handle ""
puts $handle "whf_hitfind pins"
puts $handle "================"
puts $handle ""
puts $handle [wrap [format "The partition's die is %s x %s um. It has %d signal pins, %s. \
    A position is the pin centre along its edge, measured from the die's south-west corner. \
    The order counts from 1 at the west end of the north and south edges and at the south end \
    of the east and west edges. A bus row names its bits in the order they sit along the edge, \
    so the first bit of the range has the first order and position, and the pitch is the step \
    to the next bit." [um [expr {2 * [$die dx]}]] [um [expr {2 * [$die dy]}]] [llength $ordered] $edges]]
puts $handle ""
puts $handle [wrap "The budgets are the input delay of an input and the output delay of an output, \
    as the partition's constraints set them in each mode, written max / min in ns from \
    [expr {$referenced ? "the mean clock arrival at the partition's registers" : "the clock edge"}]. \
    ``held`` is the value that case analysis gives a pin in that mode. A pin is registered \
    when a flop sits at it with at most one buffer between: every load of an input is the \
    data pin of a flop, and an output is driven by a flop. The buffers are named by cell \
    family, and a pin that is not registered names what it reaches or what drives it."]
puts $handle ""
puts $handle $rule
puts $handle [table_line $header $widths]
puts $handle $rule
foreach line $table {
    puts $handle [table_line $line $widths]
}
puts $handle $rule
close $handle
file rename -force $out.tmp $out
puts "pin_table.tcl: wrote $out, [llength $table] rows for [llength $ordered] pins"
