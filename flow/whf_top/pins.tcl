# Top pins, after the macros are placed
#
# Each sample_data bit sits on the south edge right below the sample_in pin
# of its partition, so that the wire between them, through the port buffer
# in the band below the partitions, runs straight north.
# Fast commands, level-1 accepts, segments, readout and clk are on the north
# edge with clk at the centre; reset, test and scan inputs on the west edge
# and the scan outputs on the east edge.

source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set wires_per_partition [expr {[llength [port_bits sample_data*]] / 40}]

# South: under the partitions' sample pins
foreach name [port_bits sample_data*] {
    regexp {\[([0-9]+)\]} $name -> bit
    set wire [expr {$bit / 10}]
    set partition [expr {$wire / $wires_per_partition}]
    set local [expr {($wire % $wires_per_partition) * 10 + $bit % 10}]
    set inst [$block findInst u_hitfind_$partition]
    if {$inst eq "NULL"} {
        error "pins.tcl: no partition u_hitfind_$partition for $name"
    }
    set iterm [$inst findITerm "sample_in\[$local\]"]
    if {$iterm eq "NULL"} {
        error "pins.tcl: u_hitfind_$partition has no sample_in\[$local\]"
    }
    set box [$iterm getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    place_pin -pin_name $name -layer met2 -location [list $x [expr {[$die yMin] / double($dbu)}]] \
        -force_to_die_boundary
}

# North: commands west of clk, segment and readout east of it
set middle [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
set pitch 4.6
set north_west [concat [port_bits fcmd_valid] [port_bits fcmd_data*] [port_bits l1a_valid] [port_bits l1a_time*]]
set north_east [concat [port_bits seg_valid] [port_bits seg_data*] [port_bits ro_valid] [port_bits ro_data*] \
    [port_bits ro_ready]]
place_pin_row $north_west north met2 [expr {$middle - ([llength $north_west] + 1) * $pitch / 2.0}] $pitch
place_pin_row clk north met2 $middle $pitch
place_pin_row $north_east north met2 [expr {$middle + ([llength $north_east] + 1) * $pitch / 2.0}] $pitch

# West and east
set centre_y [expr {([$die yMin] + [$die yMax]) / 2.0 / $dbu}]
set west [concat [port_bits rst_n] [port_bits test_mode] [port_bits scan_en] [port_bits scan_in*]]
place_pin_row $west west met3 $centre_y 10.88
place_pin_row [port_bits scan_out*] east met3 $centre_y 10.88

# Every signal port must have a place by now
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
