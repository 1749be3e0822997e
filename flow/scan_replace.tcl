# Scan flops in place of plain flops; chains are stitched in a later step
#
# OpenROAD's own scan_replace takes sdfrbp and sedfxbp (the larger twins with
# QN) whatever the dont_use list says, so we swap each flop for its sdf twin
# of the same drive here. Until the chains are stitched, SCE joins scan_en
# and SCD takes the flop's own Q, so that shift mode holds every flop.

set block [ord::get_db_block]
set db [ord::get_db]
set scan_en [[$block findBTerm scan_en] getNet]
set swapped 0

foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![regexp {^sky130_fd_sc_hd__(e?df[a-z]+_[0-9])$} [$master getName] -> plain]} continue
    set twin [$db findMaster sky130_fd_sc_hd__s$plain]
    if {$twin eq "NULL"} {
        error "scan_replace.tcl: [$inst getName] ([$master getName]) has no scan twin"
    }

    set name [$inst getName]
    set scan [odb::dbInst_create $block $twin ${name}_scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL"} continue
        [$scan findITerm [[$iterm getMTerm] getName]] connect $net
    }
    set q [[$inst findITerm Q] getNet]
    if {$q eq "NULL"} {
        set q [odb::dbNet_create $block ${name}_q]
        [$scan findITerm Q] connect $q
    }
    odb::dbInst_destroy $inst
    $scan rename $name
    [$scan findITerm SCE] connect $scan_en
    [$scan findITerm SCD] connect $q
    incr swapped
}

puts "scan_replace.tcl: $swapped flops replaced by scan flops"
