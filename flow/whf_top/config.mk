# ORFS configuration of the top level

export DESIGN_NAME = whf_top
export DESIGN_NICKNAME = whf_top
include $(dir $(DESIGN_CONFIG))../common.mk

export VERILOG_FILES ?= $(shell $(PYTHON_EXE) -c 'import json; print(" ".join("$(PROJECT_DIR)/" + f for f in json.load(open("$(PROJECT_DIR)/design.json"))["files"]))')

# Macros: the SRAM banks (run-time copies of the kit's views) and the
# partition's abstract, one Liberty view per corner
PARTITION_DIR = $(BUILD_DIR)/whf_hitfind
export ADDITIONAL_LEFS = $(KIT_VIEWS)/$(SRAM).lef $(PARTITION_DIR)/whf_hitfind.lef
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds \
    $(PARTITION_DIR)/orfs/results/sky130hd/whf_hitfind/base/6_final.gds
MACRO_LIBS_SLOW = $(KIT_VIEWS)/$(SRAM).lib $(PARTITION_DIR)/whf_hitfind_slow.lib
MACRO_LIBS_FAST = $(KIT_VIEWS)/$(SRAM).lib $(PARTITION_DIR)/whf_hitfind_fast.lib
MACRO_LIBS_TYP = $(KIT_VIEWS)/$(SRAM).lib $(PARTITION_DIR)/whf_hitfind_typ.lib

# Synthesis: the partition is a hardened block
export SYNTH_BLACKBOXES = whf_hitfind
export SYNTH_CANONICALIZE_TCL = $(FLOW_DIR)/whf_top/hardened.tcl
# Synthesis reads the partition's RTL in place of its Liberty view, whose
# cell has no WIRES parameter to take (the Makefile passes this list)
MACRO_LIBS_SYNTH = $(KIT_VIEWS)/$(SRAM).lib

# Floorplan: 46% of the core counting SRAMs and partitions, about 2:1
export OUTLINE_UTILIZATION = 46
export OUTLINE_ASPECT = 2.0
export OUTLINE_MARGIN = 10.0
# The core of release 1.0's outline (3,595.36 x 1,811.52 um die), which the
# readout repair keeps
export OUTLINE_CORE_SIZE = 3575.12 1789.76
export MACRO_PLACEMENT_TCL = $(FLOW_DIR)/whf_top/macros.tcl
export POST_MACRO_PLACE_TCL = $(FLOW_DIR)/whf_top/pins.tcl
export PDN_TCL = $(FLOW_DIR)/whf_top/pdn.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met5

# Placement: the hub logic is spread thin and inflated where the router
# would be short; packed at 0.50 without that, the hub overflowed in global
# routing
export PLACE_DENSITY = 0.40
export GPL_ROUTABILITY_DRIVEN = 1

# Resize: repair_design buffers test_mode with its case analysis lifted,
# and keeps loads 25% under each pin's limit (the SRAM read data pins'
# 27.6 fF limit was broken by 20% once routed)
export PRE_RESIZE_TCL = $(FLOW_DIR)/whf_top/pre_resize.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/whf_top/post_resize.tcl
export CAP_MARGIN = 25

# Clock tree: the SRAM and partition clock pins join the tree after it is
# built (flow/whf_top/post_cts.tcl), and gates with many registers are
# cloned first (flow/whf_top/pre_cts.tcl). The tree builder puts the clock
# gates on a tree of their own, ahead of the registers by the gate and the
# tree behind it. Its default clusters of 4 gates up to 1,474 um across
# spread the gates' clocks from 2.2 to 5.4 ns; clusters of up to 10 gates
# within 150 um keep them together.
export CTS_ARGS = -sink_clustering_enable -repair_clock_nets -macro_clustering_size 10 -macro_clustering_max_diameter 150
export PRE_CTS_TCL = $(FLOW_DIR)/whf_top/pre_cts.tcl
export POST_CTS_TCL = $(FLOW_DIR)/whf_top/post_cts.tcl

# Global route: antenna diodes on long nets broke the slew limit after
# repair at the stock margin
export SLEW_MARGIN = 50
