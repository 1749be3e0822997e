# Bad input for scripts/check_floorplan.tcl: partition settings that route on
# met5 and size the outline at 60%; the check must fail on both.
export DESIGN_NAME = whf_hitfind
export OUTLINE_UTILIZATION = 60
export OUTLINE_ASPECT = 2.0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
