# Settings of the top's clock-leaf and second timing ECOs (flow/eco_clock.tcl,
# flow/eco2.tcl), read by the Makefile and an input of their stage

# Clock leaves whose register clock pins pass this slew at tt get a twin
# driver. The limit is 150 ps; on T7d the four leaves over it read 152 to
# 200 ps and the next ones 144 ps and below, which the mended leaves'
# wires do not reach.
ECO_CLOCK_SLEW = 0.145
