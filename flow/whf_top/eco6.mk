# Settings of the top's last ECO (flow/eco6.tcl), read by the Makefile and
# an input of its stage

# A register on a port path more than this much before the mean clock
# arrival at ss (ns) gets clock buffers; sign-off's limit is 0.5 ns
ECO6_PORT_SKEW = 0.35
