# Netlist of a placed level for the checks, with parasitics estimated from
# placement: EXPORT_ODB in, EXPORT_NETLIST and EXPORT_SPEF out

read_db $::env(EXPORT_ODB)
write_verilog $::env(EXPORT_NETLIST)
read_liberty $::env(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__ss_100C_1v60.lib
source $::env(FLOW_HOME)/platforms/sky130hd/setRC.tcl
estimate_parasitics -placement -spef_file $::env(EXPORT_SPEF)
