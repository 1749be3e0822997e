`verilator_config
// Only the sign and the low 12 bits of the time since the current mark are used
lint_off -rule UNUSEDSIGNAL -file "*rtl/whf_segment_compare.v" -match "*since_cur*"
