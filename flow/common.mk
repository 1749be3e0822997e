# ORFS settings shared by whf_hitfind and whf_top

export PLATFORM = sky130hd
export PROJECT_DIR := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_DIR = $(PROJECT_DIR)/flow
export BUILD_DIR ?= $(PROJECT_DIR)/build
export KIT_VIEWS = $(BUILD_DIR)/kit
export LEVEL_DIR = $(BUILD_DIR)/$(DESIGN_NICKNAME)
export WORK_HOME = $(LEVEL_DIR)/orfs

SC_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

# Corners: ss for setup, ff for hold. The SRAM has a typical view only, so
# both corners read the run-time copy of it (without the 0.04 ns pin limit).
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(MACRO_LIBS_SLOW)
export FAST_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(MACRO_LIBS_FAST)
export TYP_LIB_FILES = $(SC_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(MACRO_LIBS_TYP)

# Synthesis maps against the slow corner, where the clock is closed
override export LIB_FILES = $(SLOW_LIB_FILES)
export SYNTH_HIERARCHICAL = 1
export ABC_AREA = 1
export ADDER_MAP_FILE :=
export ABC_CLOCK_PERIOD_IN_PS = 12475
# Enable flops have no small scan twin (sedfxtp costs twice the setup of sdfxtp)
export DONT_USE_CELLS += sky130_fd_sc_hd__edfxtp_1 sky130_fd_sc_hd__edfxbp_1
export FLOW_SDC = $(FLOW_DIR)/$(DESIGN_NICKNAME)/flow.sdc
export SDC_FILE = $(FLOW_SDC)
export WHF_SDC = $(PROJECT_DIR)/constraints/$(DESIGN_NICKNAME).sdc
export POST_SYNTH_TCL = $(FLOW_DIR)/scan_replace.tcl

# Floorplan: die and core come from flow/outline.tcl (outline.mk)
-include $(LEVEL_DIR)/outline.mk
export TAPCELL_TCL = $(FLOW_DIR)/tapcell.tcl
export MACRO_HALO = 10

# Placement: scan chains are stitched once the flops have their places
export POST_GLOBAL_PLACE_TCL = $(FLOW_DIR)/scan_stitch.tcl
export POST_RESIZE_TCL = $(FLOW_DIR)/connect.tcl
export PRE_DETAIL_PLACE_TCL = $(FLOW_DIR)/padding.tcl
export POST_DETAIL_PLACE_TCL = $(FLOW_DIR)/connect.tcl
# buffer_ports takes a delay cell (clkdlybuf4s15, 1.3 ns at ss) unless told
export BUFFER_PORTS_ARGS = -buffer_cell sky130_fd_sc_hd__buf_4

# Clock tree: timing is repaired in the hook, after the constraints are
# read again against the built tree
export PRE_CTS_TCL = $(FLOW_DIR)/padding.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(FLOW_DIR)/post_cts.tcl
export HOLD_SLACK_MARGIN = 0.05

# Global route: antennas are repaired in the hook, with a margin on the ratio
export PRE_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/$(DESIGN_NICKNAME)/layers.tcl
export SKIP_ANTENNA_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(FLOW_DIR)/antennas.tcl
