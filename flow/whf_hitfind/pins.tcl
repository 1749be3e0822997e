# Partition pins: sample_in on the south edge in wire order, the rest on the north edge

source $::env(FLOW_DIR)/pin_rows.tcl

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_lx [expr {[$core xMin] / double($dbu)}]
set core_w [expr {[$core dx] / double($dbu)}]
set middle [expr {$core_lx + $core_w / 2.0}]

# South: one sample bit every core_w / N, wire 0 and bit 0 at the west end
set samples [port_bits sample_in*]
place_pin_row $samples south met2 $middle [expr {floor($core_w / [llength $samples] / 0.46) * 0.46}]

# North: inputs west of clk, outputs east of it, clk at the centre
set north_west [concat [port_bits scan_in*] [port_bits scan_en] [port_bits test_mode] [port_bits rst_n] \
    [port_bits cfg_valid] [port_bits cfg_addr*] [port_bits cfg_data*] [port_bits time_now*]]
set north_east [concat [port_bits hit_ready] [port_bits hit_valid] [port_bits hit_dropped] \
    [port_bits hit_data*] [port_bits scan_out*]]
set pitch 4.6
place_pin_row $north_west north met2 [expr {$middle - ([llength $north_west] + 1) * $pitch / 2.0}] $pitch
place_pin_row clk north met2 $middle $pitch
place_pin_row $north_east north met2 [expr {$middle + ([llength $north_east] + 1) * $pitch / 2.0}] $pitch

# Every signal port must have a place by now
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIRM LOCKED FIXED COVER}} {
        error "pins.tcl: port [$bterm getName] has no place"
    }
}
