# Clock-leaf ECO of the routed top: twin or move the drivers of the leaves listed in ECO_LEAVES.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_DIR)/eco_route.tcl
set base $::env(ECO_BASE)
read_db $base/6_final.odb
source $::env(PLATFORM_DIR)/setRC.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set before [eco_snapshot $block]
remove_fillers
global_route -start_incremental

# The sinks split in two groups: those nearer the driver
# than the far group's centre stay, the others go to the twin at that
# centre. Manhattan distances in database units.
proc leaf_groups {x0 y0 sinks} {
    set far [lindex [lsort -real -decreasing -index 3 [lmap sink $sinks {
        lassign $sink iterm x y
        list $iterm $x $y [expr {abs($x - $x0) + abs($y - $y0)}]
    }]] 0]
    set cx [lindex $far 1]
    set cy [lindex $far 2]
    for {set round 0} {$round < 10} {incr round} {
        set near {}
        set away {}
        foreach sink $sinks {
            lassign $sink iterm x y
            if {abs($x - $x0) + abs($y - $y0) <= abs($x - $cx) + abs($y - $cy)} {
                lappend near $sink
            } else {
                lappend away $sink
            }
        }
        set xs [lmap sink $away {lindex $sink 1}]
        set ys [lmap sink $away {lindex $sink 2}]
        set cx [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}]
        set cy [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
    }
    return [list $near $away $cx $cy]
}

set clock_nets {}
set twins 0
set moved 0
set handle [open $::env(ECO_LEAVES)]
set lines [split [string trim [read $handle]] \n]
close $handle
foreach line $lines {
    if {$line eq ""} continue
    set name [lindex [split $line " "] 0]
    set net [$block findNet $name]
    if {$net eq "NULL"} {
        error "eco_clock.tcl: clock leaf $name is not in the database"
    }
    set driver ""
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } elseif {[$iterm isInputSignal]} {
            lappend sinks [list $iterm {*}[[$iterm getInst] getLocation]]
        }
    }
    if {$driver eq "" || ![string match *__clkbuf_* [[$driver getMaster] getName]]} {
        puts "eco_clock: $name is not driven by a clock buffer, left as it is"
        continue
    }
    lassign [$driver getLocation] x0 y0
    lassign [leaf_groups $x0 $y0 $sinks] near away cx cy
    set input [[$driver findITerm A] getNet]
    set registers_near 0
    foreach sink $near {
        if {![string match clkload* [[[lindex $sink 0] getInst] getName]]} {
            incr registers_near
        }
    }
    if {$registers_near == 0} {
        # Every register is far: the driver goes to them
        $driver setLocation $cx $cy
        lappend clock_nets $net $input
        incr moved
        puts "eco_clock: $name: driver [$driver getName] moved to its [llength $away] sinks\
            ([format %.1f [expr {(abs($cx - $x0) + abs($cy - $y0)) / double($dbu)}]] um)"
        continue
    }
    set twin [odb::dbInst_create $block [$driver getMaster] eco_clock_twin_$twins]
    $twin setLocation $cx $cy
    $twin setPlacementStatus PLACED
    [$twin findITerm A] connect $input
    set out [odb::dbNet_create $block eco_clock_twin_${twins}_out]
    $out setSigType CLOCK
    [$twin findITerm X] connect $out
    foreach sink $away {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $out
    }
    lappend clock_nets $net $out $input
    puts "eco_clock: $name: twin eco_clock_twin_$twins takes [llength $away] of [llength $sinks] sinks\
        ([format %.1f [expr {(abs($cx - $x0) + abs($cy - $y0)) / double($dbu)}]] um away)"
    incr twins
}
global_connect
puts "eco_clock: $twins clock leaves twinned, $moved leaf drivers moved"

set changed [eco_legalize $block $before]
eco_route $block $changed [concat $clock_nets [eco_pin_nets $block]] $base/6_1_fill.sdc
