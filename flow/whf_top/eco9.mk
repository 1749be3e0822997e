# Settings of the top's ninth ECO (flow/eco9.tcl), read by the Makefile and
# an input of its stage

# Extra hold margin (ns) of the top's registers that the partitions'
# outputs feed: flat timing of N5's eighth step gave up to 0.043 ns less
# hold slack at ff on such paths than the partition's fast view
ECO9_VIEW_HOLD_MARGIN = 0.06
