# Antenna repair on the global routes, with margin: nets into the partition
# and SRAM pins (whose LEF gate areas the flow adds) and long nets rerouted
# later in detailed routing can come close to the ratio limit
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
