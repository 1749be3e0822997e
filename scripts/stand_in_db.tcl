# Database of a small stand-in netlist for the checks' bad inputs, with
# every cell at the core's corner: STAND_IN_NETLIST, STAND_IN_TOP and
# STAND_IN_ODB. The core is 180 x 80 um.

set lef $::env(FLOW_HOME)/platforms/sky130hd/lef
read_lef $lef/sky130_fd_sc_hd.tlef
read_lef $lef/sky130_fd_sc_hd_merged.lef
read_verilog $::env(STAND_IN_NETLIST)
link_design $::env(STAND_IN_TOP)
initialize_floorplan -die_area {0 0 200 100} -core_area {10 10 190 90} -site unithd
foreach inst [[ord::get_db_block] getInsts] {
    $inst setLocation 10000 10880
    $inst setPlacementStatus PLACED
}
write_db $::env(STAND_IN_ODB)
