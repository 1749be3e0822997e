# Pins at the other end of a pin's wire edges, each with its edge: the loads
# of a driver ("out") or the driver of a load ("in")
proc wire_ends {pin direction} {
    set found {}
    set vertex [lindex [$pin vertices] 0]
    set edges [expr {$direction eq "out" ? [$vertex out_edge_iterator] : [$vertex in_edge_iterator]}]
    while {[$edges has_next]} {
        set edge [$edges next]
        if {[$edge role] eq "wire"} {
            lappend found [expr {$direction eq "out" ? [$edge to_pin] : [$edge from_pin]}] $edge
        }
    }
    $edges finish
    return $found
}
