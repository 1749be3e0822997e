# Top grid: met1 rails, met4 and met5 straps. The partitions (supply pins on
# met4) and the SRAMs (vccd1 and vssd1 on met4) join the met5 straps through
# macro grids. The met5 straps run the full width of the die, so that the
# chip grid feeds them at the west and east edges.

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPWR$} -power
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VPB$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$}
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^vccd1$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VGND$} -ground
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VNB$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$}
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^vssd1$}
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# Standard cells and the straps over everything
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer met1 -width 0.48 -followpins
add_pdn_stripe -grid core -layer met4 -width 1.6 -pitch 54.28 -offset 27.14
add_pdn_stripe -grid core -layer met5 -width 3.2 -pitch 25.0 -offset 12.5 -extend_to_boundary
add_pdn_connect -grid core -layers {met1 met4}
add_pdn_connect -grid core -layers {met4 met5}

# SRAM banks
define_pdn_grid -name sram -macro -cells sky130_sram_1kbyte_1rw1r_32x256_8 -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid sram -layers {met4 met5}

# Partitions
define_pdn_grid -name partition -macro -cells whf_hitfind -voltage_domains CORE \
    -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid partition -layers {met4 met5}
