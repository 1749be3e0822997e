# Instance boxes of a placed level for flow/picture.py
# usage: PICTURE_ODB=3_place.odb PICTURE_TSV=out.tsv openroad -exit -no_init flow/picture.tcl

read_db $::env(PICTURE_ODB)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set out [open $::env(PICTURE_TSV) w]

set die [$block getDieArea]
puts $out [format "die\t-\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$die xMin] / $dbu}] [expr {[$die yMin] / $dbu}] \
    [expr {[$die xMax] / $dbu}] [expr {[$die yMax] / $dbu}]]
foreach blockage [$block getBlockages] {
    set box [$blockage getBBox]
    puts $out [format "blockage\t-\t%.3f\t%.3f\t%.3f\t%.3f" [expr {[$box xMin] / $dbu}] [expr {[$box yMin] / $dbu}] \
        [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        set kind macro
    } elseif {[$master getType] in {CORE_WELLTAP CORE_SPACER CORE_ANTENNACELL ENDCAP_PRE ENDCAP_POST}} {
        continue
    } else {
        set kind cell
    }
    set box [$inst getBBox]
    puts $out [format "%s\t%s\t%.3f\t%.3f\t%.3f\t%.3f" $kind [$inst getName] [expr {[$box xMin] / $dbu}] \
        [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            puts $out [format "pin\t%s\t%.3f\t%.3f\t%.3f\t%.3f" [$bterm getName] [expr {[$box xMin] / $dbu}] \
                [expr {[$box yMin] / $dbu}] [expr {[$box xMax] / $dbu}] [expr {[$box yMax] / $dbu}]]
        }
    }
}
close $out
