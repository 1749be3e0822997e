# Utilization at the floorplan of each level against the plan
#
# UTIL_LEVELS holds triples: level name, synthesized database, database whose
# die and core are measured (2_floorplan.odb, or 6_final.odb later on).

set failures 0

proc fail {what} {
    global failures
    incr failures
    puts "FAIL: $what"
}

proc finish {} {
    global failures
    if {$failures} {
        puts "UTILIZATION FAIL ($failures failed)"
        exit 1
    }
    puts "UTILIZATION PASS"
    exit 0
}

if {![info exists ::env(UTIL_LEVELS)] || [llength $::env(UTIL_LEVELS)] == 0 || [llength $::env(UTIL_LEVELS)] % 3} {
    fail "UTIL_LEVELS must hold triples of level, synthesized database and floorplan database"
    finish
}

# Plan targets, and the tolerance of scripts/check_floorplan.tcl
set targets {whf_hitfind 50 whf_top 46}
set tolerance 3.0

proc open_block {file} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $file
    return [[$db getChip] getBlock]
}

# Every instance: cells, SRAMs and partitions
proc instance_area {block} {
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set area [expr {$area + [$master getWidth] / $dbu * [$master getHeight] / $dbu}]
    }
    return $area
}

puts [format "%-12s %-5s %10s %10s %12s" level box "width um" "height um" "area mm2"]
set rows {}
foreach {level synthesized floorplan} $::env(UTIL_LEVELS) {
    if {![dict exists $targets $level]} {
        fail "$level is not a level of the plan"
        continue
    }
    set missing 0
    foreach file [list $synthesized $floorplan] {
        if {![file exists $file]} {
            fail "$level: $file is missing"
            set missing 1
        }
    }
    if {$missing} continue

    set block [open_block $floorplan]
    set dbu [expr {double([$block getDbUnitsPerMicron])}]
    foreach {name box} [list die [$block getDieArea] core [$block getCoreArea]] {
        set w [expr {[$box dx] / $dbu}]
        set h [expr {[$box dy] / $dbu}]
        set $name [list $w $h [expr {$w * $h}]]
        puts [format "%-12s %-5s %10.2f %10.2f %12.4f" $level $name $w $h [expr {$w * $h / 1e6}]]
    }
    set core_area [lindex $core 2]
    if {$core_area <= 0} {
        fail "$level: $floorplan has no core area"
        continue
    }
    set placed_area [instance_area $block]

    # The figure flow/outline.tcl sizes the core with: every instance of the
    # synthesized netlist over the core
    set synth_area [instance_area [open_block $synthesized]]
    set utilization [expr {100.0 * $synth_area / $core_area}]
    set all [expr {100.0 * $placed_area / $core_area}]
    set target [dict get $targets $level]
    lappend rows [list $level $synth_area $utilization $all $target]
}

puts ""
puts [format "%-12s %14s %12s %16s %8s" level "instances mm2" utilization "all in database" plan]
foreach row $rows {
    lassign $row level synth_area utilization all target
    puts [format "%-12s %14.4f %11.1f%% %15.1f%% %7d%%" $level [expr {$synth_area / 1e6}] $utilization $all $target]
    if {abs($utilization - $target) > $tolerance} {
        fail [format "%s: utilization %.1f%%, plan %d%% +- %.0f" $level $utilization $target $tolerance]
    }
}
puts ""
puts "utilization: synthesized instances (cells, SRAMs, partitions) over the core, as flow/outline.tcl sizes it"
puts "all in database: every instance of the measured database, taps and other physical cells included"
finish
