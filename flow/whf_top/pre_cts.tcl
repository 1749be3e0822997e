source $::env(FLOW_DIR)/padding.tcl

# SRAM and partition clock pins are left out of the tree and are joined to
# it by flow/whf_top/post_cts.tcl. With them on its macro tree, the builder
# clocked the SRAMs 1.5 ns ahead of the registers, and the clock gates
# 3.3 ns ahead of the registers that they gate, behind 2.4 ns of delay
# buffers that balanced the partitions' insertion delay.
set ::macro_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    switch -- [[$inst getMaster] getName] {
        sky130_sram_1kbyte_1rw1r_32x256_8 { set names {clk0 clk1} }
        whf_hitfind { set names {clk} }
        default { continue }
    }
    foreach name $names {
        set iterm [$inst findITerm $name]
        lappend ::macro_clock_pins [list $inst $name]
        $iterm disconnect
    }
}
puts "pre_cts.tcl: [llength $::macro_clock_pins] macro clock pins taken off the clock net"
