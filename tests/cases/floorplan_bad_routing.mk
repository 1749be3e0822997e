# Bad input for scripts/check_floorplan.tcl: partition settings that route on
# met5 and size the outline at 60%. The check must fail on both:
#   CHECK_LEVEL=whf_hitfind CHECK_CONFIG="flow/common.mk tests/cases/floorplan_bad_routing.mk" \
#   CHECK_ODB=<placed odb> CHECK_FLOORPLAN=<floorplan odb> openroad -exit -no_init scripts/check_floorplan.tcl
export DESIGN_NAME = whf_hitfind
export OUTLINE_UTILIZATION = 60
export OUTLINE_ASPECT = 2.0
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5
