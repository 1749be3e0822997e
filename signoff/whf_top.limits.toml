# Platte-WHF top level: limits of the specification.
kind = "block"
kit = "sky130hd"
cells = 26000                      # ceiling: twice the planned 13,000 top-level cells

[limits]
ir_drop_pct = 2.0                  # the top's share of the 3% per rail; each partition has the other 1%

[routing]
top_layer = "met5"

[power]
macro_mw = { "sky130_sram_1kbyte_1rw1r_32x256_8" = 5.0 }   # per bank at full rate, an estimate

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.475                 # 80.16 MHz
uncertainty_ns = [0.05, 0.40]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 50.0                   # scan shift at 20 MHz
uncertainty_ns = [0.05, 0.40]

# South edge: samples from the adjacent deserializers
[[timing.port]]
name = ["sample_data"]
modes = ["func"]
input_ns = [0.0, 5.0]

# North edge: fast-command stream and level-1 accept
[[timing.port]]
name = ["fcmd_*", "l1a_*"]
modes = ["func"]
input_ns = [0.0, 5.6]

# North edge: segment and readout interfaces (ro_ready takes the readout budget)
[[timing.port]]
name = ["seg_*", "ro_*"]
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

# Other ports (scan outputs) in functional mode
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 6.2]
output_ns = [0.0, 6.2]

# Scan shift: tester strobes at 40% of the 50 ns period
[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 20.0]
output_ns = [0.0, 20.0]

[[timing.port]]
name = ["clk"]
driver = "sky130_fd_sc_hd__clkbuf_8"

[[timing.port]]
name = ["*"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 20.0

# Throughput: samples accepted and processed per cycle in the sustained workload
[[goal]]
figure = "bench_samples_per_cycle"
min = 32

# End-to-end latency without contention, from the leading-edge sample at the south pins to its segment at the north pins
[[goal]]
figure = "bench_segment_latency"
max = 28

# Outline fixed at RTL freeze: 46% utilization gives a die of 3,595.36 x 1,811.52 um (6,513,066 um2)
[[goal]]
figure = "die_area_um2"
max = 6514000
