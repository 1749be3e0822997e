# Platte-WHF hit-finder partition (four instances at the top): limits of the specification.
kind = "block"
kit = "sky130hd"
cells = 32000                      # ceiling: twice the planned 16,000 cells at 8 wires

[limits]
ir_drop_pct = 1.0                  # the partition's share of the 3% per rail; the top has the other 2%

[routing]
top_layer = "met4"
top_supply_layer = "met4"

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

# Outline fixed at RTL freeze: 50% utilization gives a die of 736.92 x 375.36 um (276,610 um2)
[[goal]]
figure = "die_area_um2"
max = 276700
