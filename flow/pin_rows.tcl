# Pin rows along one die edge, shared by the pin scripts of both levels

# Place pins (in order, west to east or south to north) on one edge, centred
# on center (um along the edge) with the given pitch.
proc place_pin_row {names edge layer center pitch} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set die [$block getDieArea]
    set count [llength $names]
    set first [expr {$center - ($count - 1) * $pitch / 2.0}]
    set index 0
    foreach name $names {
        set along [expr {$first + $index * $pitch}]
        switch -- $edge {
            south { set location [list $along [expr {[$die yMin] / double($dbu)}]] }
            north { set location [list $along [expr {[$die yMax] / double($dbu)}]] }
            west  { set location [list [expr {[$die xMin] / double($dbu)}] $along] }
            east  { set location [list [expr {[$die xMax] / double($dbu)}] $along] }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

# Bits of a port bus (or a single port) in index order, lowest first
proc port_bits {pattern} {
    set names {}
    foreach port [get_ports $pattern] {
        lappend names [get_full_name $port]
    }
    return [lsort -dictionary $names]
}
