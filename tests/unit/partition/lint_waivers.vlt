`verilator_config
// Scan chains are stitched after synthesis
lint_off -rule UNUSEDSIGNAL -file "*whf_hitfind.v" -match "*scan_in*"
// Bit 10 of a configuration word is not assigned
lint_off -rule UNUSEDSIGNAL -file "*whf_hitfind.v" -match "*cfg_data*"
// Port list of the kit cell, extracted at run time
lint_off -file "*cell_blackbox.v"
