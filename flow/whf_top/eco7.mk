# Settings of the top's seventh ECO (flow/eco7.tcl), read by the Makefile
# and an input of its stage

# Sinks of a split clock net lie within this distance of their group's
# clock buffer (um, Manhattan)
ECO7_GROUP_RADIUS = 250
