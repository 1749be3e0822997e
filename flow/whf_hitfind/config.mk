# ORFS configuration of the hit-finder partition

export DESIGN_NAME = whf_hitfind
export DESIGN_NICKNAME = whf_hitfind
include $(dir $(DESIGN_CONFIG))../common.mk

export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join("$(PROJECT_DIR)/" + f for f in json.load(open("$(PROJECT_DIR)/designs/whf_hitfind.json"))["files"]))')

# Floorplan: 50% of the core, about 2:1
export OUTLINE_UTILIZATION = 50
export OUTLINE_ASPECT = 2.0
export OUTLINE_MARGIN = 4.0
export IO_CONSTRAINTS = $(FLOW_DIR)/whf_hitfind/pins.tcl
export PDN_TCL = $(FLOW_DIR)/whf_hitfind/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# Placement
export PLACE_DENSITY = 0.62
