# Placement checks for CI on a globally placed level: every macro legal and
# every supply pin on the grid. Constraints are judged by signoff --early.
# usage: CI_ODB=3_3_place_gp.odb openroad -exit -no_init flow/ci_checks.tcl

read_db $::env(CI_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set failed 0

# Macros: placed and fixed, inside the core, on the manufacturing grid, apart
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        puts "FAIL: macro $name is [$inst getPlacementStatus], not fixed"
        incr failed
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        puts "FAIL: macro $name lies outside the core"
        incr failed
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        puts "FAIL: macro $name is off the manufacturing grid"
        incr failed
    }
    foreach other $macros {
        set obox [$other getBBox]
        if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
            puts "FAIL: macros $name and [$other getName] overlap"
            incr failed
        }
    }
    lappend macros $inst
}
puts "macros: [llength $macros] checked"

# Supplies: every power and ground pin on a supply net, and the grid whole
set loose 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
            if {$loose < 10} {
                puts "FAIL: supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
            }
            incr loose
        }
    }
}
if {$loose} {
    puts "FAIL: $loose supply pins not connected"
    incr failed
}
foreach net {VDD VSS} {
    if {[catch {check_power_grid -floorplanning -net $net} message]} {
        puts "FAIL: grid of $net: $message"
        incr failed
    }
}

if {$failed} {
    puts "CI CHECKS FAIL ($failed)"
    exit 1
}
puts "CI CHECKS PASS"
