# Port budgets count from the mean clock arrival at the registers, which is
# known only now: read the constraints again with the tree built, then
# repair setup and hold and legalize what the repair moved
set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
