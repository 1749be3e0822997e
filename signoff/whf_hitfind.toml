# Sign-off configuration of the hit-finder partition
include = "signoff/whf_hitfind.limits.toml"
design = "designs/whf_hitfind.json"

[files]
synth = "build/whf_hitfind/orfs/results/sky130hd/whf_hitfind/base/1_2_yosys.v"
odb = "build/whf_hitfind/orfs/results/sky130hd/whf_hitfind/base/6_final.odb"
gds = "build/whf_hitfind/orfs/results/sky130hd/whf_hitfind/base/6_final.gds"

# The partition is tested where it stands, in the top's bench, which holds
# the SRAM banks
[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"
model = ["tb/models/sky130_sram_1kbyte_1rw1r_32x256_8.v"]

[[mode]]
name = "func"
sdc = ["constraints/whf_hitfind.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/whf_hitfind.sdc"]

# Port budgets, from the floorplan. Every port but sample_in has a register
# on both sides. The longest partition wire at the top, from u_hitfind_0's
# north edge round the west end of the bank array to the hub, is about 2 mm
# and is given 2.6 ns at ss_100C_1v60. Each level gets half of the rest,
# (12.475 - 2.6) / 2 = 4.9 ns, so the outside of a port is 4.9 + 2.6 = 7.5 ns.
# sample_in comes straight from the top's sample_data pins: their 5.0 ns,
# plus 0.3 ns for the top's input buffer and the short wire from the die edge.
# In shift each level gets half of the 50 ns period.
[[timing.port]]
name = ["sample_in"]
modes = ["func"]
input_ns = [0.0, 5.3]

[[timing.port]]
name = ["time_now", "cfg_valid", "cfg_addr", "cfg_data", "hit_ready", "scan_in", "scan_en", "test_mode"]
modes = ["func"]
input_ns = [0.0, 7.5]

[[timing.port]]
name = ["hit_valid", "hit_data", "hit_dropped", "scan_out"]
modes = ["func"]
output_ns = [0.0, 7.5]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 25.0]
output_ns = [0.0, 25.0]

[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# rst_n is the top's released reset, resynchronized here
[[crossing]]
scheme = "reset"
from = ["rst_n"]
modes = ["func"]
reason = "the top's released reset enters whf_reset_sync"

[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test_mode bypasses whf_reset_sync in scan shift, so rst_n reaches every flop directly"

# The record's wire field is 6 bits wide for up to 63 wires, and the
# partition's local wire index stays below WIRES = 8
[[allow]]
what = "constant_output"
names = ["hit_data[28]", "hit_data[29]", "hit_data[30]"]
reason = "the top bits of the 6-bit wire field are 0 for a partition of 8 wires and are tied low"

# Bit 10 of a wire's configuration word has no function (the interface
# specification, section Partition ports: other bits are ignored)
[[allow]]
what = "unread_input"
names = ["cfg_data[10]"]
reason = "bit 10 of the wire configuration word is unused: [11] is the enable and [9:0] the threshold"

[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in", "scan_out"]
stage = "layout"
reason = "every flop becomes a scan flop after synthesis and the chains are stitched on the placed design"
