# Settings of the top's third ECO (flow/eco3.tcl), read by the Makefile and
# an input of its stage

# Setup endpoints below this slack at ss (ns) get useful skew; a clkbuf_16
# with one clock pin as its load takes at least this long at ss (ns)
ECO3_SETUP_TARGET = 0.10
ECO3_DELAY_STEP = 0.18

# Data nets over this slew at ss (ns; the limit is 1.0) get a repeater for
# about each ECO3_SEGMENT um of routed wire
ECO3_SLEW_LIMIT = 0.90
ECO3_SEGMENT = 900

# Clock nets with a pin over this slew at tt (ns; the limit is 0.150) get a
# twin driver among their slow pins
ECO3_CLOCK_SLEW = 0.140
