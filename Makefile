# Platte-WHF implementation flow (OpenROAD-flow-scripts with the hooks in flow/)
#
# Each stage runs again only when the content of its inputs has changed
# (flow/stage.sh), and writes its database under build/<level>/.

PROJECT := $(CURDIR)
BUILD ?= build

# 8 threads for one run, 4 each when make runs two side by side (-j2)
NUM_CORES ?= $(if $(filter -j%,$(filter-out -j1,$(MAKEFLAGS))),4,8)

# The final report saves its pictures through the GUI, which needs a display
export QT_QPA_PLATFORM ?= offscreen

PYTHON ?= python3
OPENROAD ?= openroad
STAGE = flow/stage.sh
ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) NUM_CORES=$(NUM_CORES) BUILD_DIR=$(PROJECT)/$(BUILD)
json_files = $(shell $(PYTHON) -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))

COMMON_FLOW = flow/common.mk flow/stage.sh
FLOORPLAN_FLOW = flow/outline.tcl flow/tapcell.tcl flow/pin_rows.tcl
PLACE_FLOW = flow/padding.tcl flow/connect.tcl

# Partition
HITFIND_RTL ?= $(call json_files,designs/whf_hitfind.json)
HF = $(BUILD)/whf_hitfind
HF_RESULTS = $(HF)/orfs/results/sky130hd/whf_hitfind/base
HF_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/whf_hitfind/config.mk \
    VERILOG_FILES="$(addprefix $(PROJECT)/,$(HITFIND_RTL))"
HF_FLOW = $(COMMON_FLOW) flow/whf_hitfind/config.mk

# Top
TOP_RTL ?= $(call json_files,design.json)
TOP = $(BUILD)/whf_top
TOP_RESULTS = $(TOP)/orfs/results/sky130hd/whf_top/base
TOP_ORFS = $(ORFS) DESIGN_CONFIG=$(PROJECT)/flow/whf_top/config.mk \
    VERILOG_FILES="$(addprefix $(PROJECT)/,$(TOP_RTL))"
TOP_FLOW = $(COMMON_FLOW) flow/whf_top/config.mk

KIT = $(BUILD)/kit
SRAM = sky130_sram_1kbyte_1rw1r_32x256_8

.PHONY: eco-top do-eco-top eco2-top do-eco2-top eco3-top do-eco3-top eco4-top do-eco4-top eco5-top do-eco5-top eco6-top do-eco6-top \
    eco7-top do-eco7-top eco8-top do-eco8-top eco9-top do-eco9-top
.PHONY: all place synth-hitfind floorplan-hitfind gp-hitfind place-hitfind cts-hitfind grt-hitfind route-hitfind \
    final-hitfind abstract-hitfind synth-top floorplan-top place-top cts-top grt-top route-top final-top kit \
    ci-flow early check-floorplan pictures timing

all: place

place: place-hitfind place-top

# Run-time copies of the SRAM views
kit:
	$(STAGE) $(KIT)/kit.sha256 $(KIT)/$(SRAM).lef flow/kit_views.sh flow/antenna_lef.py -- \
	    flow/kit_views.sh $(KIT)

# Partition
synth-hitfind:
	$(STAGE) $(HF)/synth.sha256 $(HF_RESULTS)/1_synth.odb \
	    $(HITFIND_RTL) constraints/whf_hitfind.sdc flow/whf_hitfind/flow.sdc \
	    flow/scan_replace.tcl $(HF_FLOW) -- \
	    $(MAKE) --no-print-directory do-synth-hitfind

floorplan-hitfind: synth-hitfind
	$(STAGE) $(HF)/floorplan.sha256 $(HF_RESULTS)/2_floorplan.odb \
	    $(HF)/synth.sha256 $(FLOORPLAN_FLOW) flow/whf_hitfind/pins.tcl flow/whf_hitfind/pdn.tcl $(HF_FLOW) -- \
	    $(MAKE) --no-print-directory do-floorplan-hitfind

gp-hitfind: floorplan-hitfind
	$(STAGE) $(HF)/gp.sha256 $(HF_RESULTS)/3_3_place_gp.odb $(HF)/floorplan.sha256 flow/scan_stitch.tcl $(HF_FLOW) -- \
	    $(HF_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp

place-hitfind: gp-hitfind
	$(STAGE) $(HF)/place.sha256 $(HF_RESULTS)/3_place.odb \
	    $(HF)/gp.sha256 $(PLACE_FLOW) flow/whf_hitfind/layers.tcl $(HF_FLOW) -- \
	    $(HF_ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

cts-hitfind: place-hitfind
	$(STAGE) $(HF)/cts.sha256 $(HF_RESULTS)/4_cts.odb $(HF)/place.sha256 flow/post_cts.tcl $(HF_FLOW) -- \
	    $(HF_ORFS) do-4_1_cts do-4_cts

# Global routing fails on overflow, so detailed routing starts only from a
# clean global route
grt-hitfind: cts-hitfind
	$(STAGE) $(HF)/grt.sha256 $(HF_RESULTS)/5_1_grt.odb $(HF)/cts.sha256 flow/antennas.tcl \
	    flow/whf_hitfind/layers.tcl $(HF_FLOW) -- \
	    $(HF_ORFS) do-5_1_grt

route-hitfind: grt-hitfind
	$(STAGE) $(HF)/route.sha256 $(HF_RESULTS)/5_route.odb $(HF)/grt.sha256 $(HF_FLOW) -- \
	    $(HF_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-hitfind: route-hitfind
	$(STAGE) $(HF)/final.sha256 $(HF_RESULTS)/6_final.gds $(HF)/route.sha256 $(HF_FLOW) -- \
	    $(HF_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Views of the partition for the top, from the routed database. CI takes
# them from placement (VIEWS_STAGE=3_place), since it needs the top only
# through placement.
export VIEWS_STAGE ?= 6_final
VIEWS_AFTER = $(if $(filter 6_final,$(VIEWS_STAGE)),final,place)
abstract-hitfind: $(VIEWS_AFTER)-hitfind
	$(STAGE) $(HF)/abstract.sha256 $(HF)/whf_hitfind.lef $(HF)/$(VIEWS_AFTER).sha256 flow/views.tcl flow/antenna_lef.py \
	    flow/view_margin.py \
	    constraints/whf_hitfind.sdc $(HF_FLOW) -- \
	    $(MAKE) --no-print-directory do-abstract-hitfind

# Top
synth-top: kit abstract-hitfind
	$(STAGE) $(TOP)/synth.sha256 $(TOP_RESULTS)/1_synth.odb \
	    $(TOP_RTL) constraints/whf_top.sdc flow/whf_top/flow.sdc flow/scan_replace.tcl flow/whf_top/hardened.tcl \
	    $(KIT)/kit.sha256 $(HF)/abstract.sha256 $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-synth-top

floorplan-top: synth-top
	$(STAGE) $(TOP)/floorplan.sha256 $(TOP_RESULTS)/2_floorplan.odb \
	    $(TOP)/synth.sha256 $(FLOORPLAN_FLOW) flow/whf_top/macros.tcl flow/whf_top/pins.tcl flow/whf_top/pdn.tcl \
	    $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-floorplan-top

place-top: floorplan-top
	$(STAGE) $(TOP)/place.sha256 $(TOP_RESULTS)/3_place.odb \
	    $(TOP)/floorplan.sha256 $(PLACE_FLOW) flow/scan_stitch.tcl flow/whf_top/layers.tcl flow/whf_top/pre_resize.tcl \
	    flow/whf_top/post_resize.tcl $(TOP_FLOW) -- \
	    $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp \
	        do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

# The SRAM clock pins go on the register tree, the partitions' clk pins are
# balanced by their views' insertion delay
cts-top: place-top
	$(STAGE) $(TOP)/cts.sha256 $(TOP_RESULTS)/4_cts.odb $(TOP)/place.sha256 flow/post_cts.tcl \
	    flow/whf_top/pre_cts.tcl flow/whf_top/post_cts.tcl $(TOP_FLOW) -- \
	    $(TOP_ORFS) do-4_1_cts do-4_cts

grt-top: cts-top
	$(STAGE) $(TOP)/grt.sha256 $(TOP_RESULTS)/5_1_grt.odb $(TOP)/cts.sha256 flow/antennas.tcl \
	    flow/whf_top/layers.tcl $(TOP_FLOW) -- \
	    $(TOP_ORFS) do-5_1_grt

route-top: grt-top
	$(STAGE) $(TOP)/route.sha256 $(TOP_RESULTS)/5_route.odb $(TOP)/grt.sha256 $(TOP_FLOW) -- \
	    $(TOP_ORFS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc

final-top: route-top
	$(STAGE) $(TOP)/final.sha256 $(TOP_RESULTS)/6_final.gds $(TOP)/route.sha256 $(TOP_FLOW) -- \
	    $(TOP_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report do-gds

# Timing ECO on the routed top (flow/eco.tcl), as a variant of its own
TOP_ECO = $(TOP)/orfs/results/sky130hd/whf_top/eco
eco-top: final-top
	$(STAGE) $(TOP)/eco.sha256 $(TOP_ECO)/6_final.gds $(TOP)/final.sha256 flow/eco.tcl flow/eco_route.tcl flow/padding.tcl \
	    $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco-top

do-eco-top:
	rm -rf $(TOP_ECO)
	mkdir -p $(TOP_ECO)
	$(call eco_pass,eco,eco.tcl,5_4_eco,ECO_BASE=$(PROJECT)/$(TOP_RESULTS))
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report do-gds

# One timing ECO step (variant, script, log stem, settings). A pin that the
# router finds without an access point stops it; the step then runs again
# with that pin's net routed from the start, at most twice.
define eco_pass
	rm -f $(TOP)/eco_route_pins_$(1).txt
	for pass in 1 2 3; do \
	    rm -f $(TOP)/orfs/results/sky130hd/whf_top/$(1)/unreachable_pins.txt; \
	    $(TOP_ORFS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(PROJECT)/flow/$(2) RUN_LOG_NAME_STEM=$(3) $(4) \
	        ECO_ROUTE_PINS=$(PROJECT)/$(TOP)/eco_route_pins_$(1).txt && break; \
	    test $$pass -lt 3 && test -s $(TOP)/orfs/results/sky130hd/whf_top/$(1)/unreachable_pins.txt || exit 1; \
	    cat $(TOP)/orfs/results/sky130hd/whf_top/$(1)/unreachable_pins.txt >> $(TOP)/eco_route_pins_$(1).txt; \
	done
endef

# The top's clock leaves and second timing ECO, on parasitics extracted as
# sign-off extracts them (flow/extract.tcl, one corner a session, side by
# side): the leaves too slow at tt (flow/clock_leaves.tcl) are mended
# (flow/eco_clock.tcl), then setup and hold are repaired on that layout's
# own parasitics (flow/eco2.tcl).
TOP_CLOCK = $(TOP)/orfs/results/sky130hd/whf_top/eco_clock
TOP_ECO2 = $(TOP)/orfs/results/sky130hd/whf_top/eco2
TOP_RC = $(TOP)/eco_rc
SC_LIBS = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
include flow/whf_top/eco2.mk
eco2-top: eco-top
	$(STAGE) $(TOP)/eco2.sha256 $(TOP_ECO2)/6_final.gds $(TOP)/eco.sha256 flow/eco_clock.tcl flow/eco2.tcl \
	    flow/eco_route.tcl flow/extract.tcl flow/clock_leaves.tcl flow/padding.tcl flow/whf_top/eco2.mk $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco2-top

# Parasitics of database $(1) at the corners $(3) (rules:name) into folder $(2)
define extract_corners
	mkdir -p $(2)
	for pair in $(3); do \
	    EXTRACT_ODB=$(1) EXTRACT_RULES=$${pair%%:*} EXTRACT_SPEF=$(2)/$${pair#*:}.spef \
	        $(OPENROAD) -exit -no_init -threads 1 flow/extract.tcl > $(2)/extract_$${pair#*:}.log 2>&1 & \
	done; wait
	for pair in $(3); do test -s $(2)/$${pair#*:}.spef || { tail -n 5 $(2)/extract_$${pair#*:}.log; exit 1; }; done
endef

do-eco2-top:
	rm -rf $(TOP_CLOCK) $(TOP_ECO2) $(TOP_RC)
	mkdir -p $(TOP_CLOCK) $(TOP_ECO2) $(TOP_RC)
	$(call extract_corners,$(TOP_ECO)/6_final.odb,$(TOP_RC)/leaves,nom:tt)
	test -n "$(ECO_CLOCK_SLEW)"
	LEAF_ODB=$(TOP_ECO)/6_final.odb LEAF_SPEF=$(TOP_RC)/leaves/tt.spef LEAF_SDC=constraints/whf_top.sdc \
	    LEAF_LIBS="$(SC_LIBS)/sky130_fd_sc_hd__tt_025C_1v80.lib $(KIT)/$(SRAM).lib $(HF)/whf_hitfind_typ.lib" \
	    LEAF_LIMIT=$(ECO_CLOCK_SLEW) LEAF_OUT=$(TOP_RC)/leaves.txt \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/clock_leaves.tcl > $(TOP_RC)/leaves.log 2>&1
	grep "^clock leaves:" $(TOP_RC)/leaves.log
	$(call eco_pass,eco_clock,eco_clock.tcl,5_5_eco_clock,ECO_BASE=$(PROJECT)/$(TOP_ECO) ECO_LEAVES=$(PROJECT)/$(TOP_RC)/leaves.txt)
	$(call extract_corners,$(TOP_CLOCK)/6_1_fill.odb,$(TOP_RC)/timing,max:ss min:ff)
	$(call eco_pass,eco2,eco2.tcl,5_6_eco2,ECO_BASE=$(PROJECT)/$(TOP_CLOCK) ECO_RC=$(PROJECT)/$(TOP_RC)/timing)
	$(TOP_ORFS) FLOW_VARIANT=eco2 do-6_report do-gds

# The top's third ECO (flow/eco3.tcl) on the second's layout, on parasitics
# extracted as sign-off extracts them at ss, tt and ff: useful skew at the
# last setup misses, repeaters on data nets over the slew limit, twins for
# slow clock nets.
TOP_ECO3 = $(TOP)/orfs/results/sky130hd/whf_top/eco3
TOP_RC3 = $(TOP)/eco3_rc
include flow/whf_top/eco3.mk
eco3-top: eco2-top
	$(STAGE) $(TOP)/eco3.sha256 $(TOP_ECO3)/6_final.gds $(TOP)/eco2.sha256 flow/eco3.tcl flow/eco_route.tcl \
	    flow/extract.tcl flow/padding.tcl flow/whf_top/eco3.mk $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco3-top

do-eco3-top:
	rm -rf $(TOP_ECO3) $(TOP_RC3)
	mkdir -p $(TOP_ECO3) $(TOP_RC3)
	$(call extract_corners,$(TOP_ECO2)/6_1_fill.odb,$(TOP_RC3),max:ss nom:tt min:ff)
	$(call eco_pass,eco3,eco3.tcl,5_7_eco3,ECO_BASE=$(PROJECT)/$(TOP_ECO2) ECO_RC=$(PROJECT)/$(TOP_RC3) \
	    CORNERS="slow typ fast" ECO3_SETUP_TARGET=$(ECO3_SETUP_TARGET) ECO3_DELAY_STEP=$(ECO3_DELAY_STEP) \
	    ECO3_SLEW_LIMIT=$(ECO3_SLEW_LIMIT) ECO3_SEGMENT=$(ECO3_SEGMENT) ECO3_CLOCK_SLEW=$(ECO3_CLOCK_SLEW))
	$(TOP_ORFS) FLOW_VARIANT=eco3 do-6_report do-gds

# The third ECO's script once more, as a fourth step, on the third ECO's
# layout and its own extraction: that session times its edits without
# their new wires, and its clock twins move latencies.
TOP_ECO4 = $(TOP)/orfs/results/sky130hd/whf_top/eco4
TOP_RC4 = $(TOP)/eco4_rc
eco4-top: eco3-top
	$(STAGE) $(TOP)/eco4.sha256 $(TOP_ECO4)/6_final.gds $(TOP)/eco3.sha256 flow/eco3.tcl flow/eco_route.tcl \
	    flow/extract.tcl flow/padding.tcl flow/whf_top/eco3.mk $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco4-top

do-eco4-top:
	rm -rf $(TOP_ECO4) $(TOP_RC4)
	mkdir -p $(TOP_ECO4) $(TOP_RC4)
	$(call extract_corners,$(TOP_ECO3)/6_1_fill.odb,$(TOP_RC4),max:ss nom:tt min:ff)
	$(call eco_pass,eco4,eco3.tcl,5_8_eco4,ECO_BASE=$(PROJECT)/$(TOP_ECO3) ECO_RC=$(PROJECT)/$(TOP_RC4) \
	    CORNERS="slow typ fast" ECO3_SETUP_TARGET=$(ECO3_SETUP_TARGET) ECO3_DELAY_STEP=$(ECO3_DELAY_STEP) \
	    ECO3_SLEW_LIMIT=$(ECO3_SLEW_LIMIT) ECO3_SEGMENT=$(ECO3_SEGMENT) ECO3_CLOCK_SLEW=$(ECO3_CLOCK_SLEW))
	$(TOP_ORFS) FLOW_VARIANT=eco4 do-6_report do-gds

# The fifth ECO (flow/eco5.tcl) on the fourth step's layout and its own
# extraction: the partitions' clock follows the top's registers again, then
# hold and setup are repaired.
TOP_ECO5 = $(TOP)/orfs/results/sky130hd/whf_top/eco5
TOP_RC5 = $(TOP)/eco5_rc
eco5-top: eco4-top
	$(STAGE) $(TOP)/eco5.sha256 $(TOP_ECO5)/6_final.gds $(TOP)/eco4.sha256 flow/eco5.tcl flow/eco_route.tcl \
	    flow/extract.tcl flow/padding.tcl $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco5-top

do-eco5-top:
	rm -rf $(TOP_ECO5) $(TOP_RC5)
	mkdir -p $(TOP_ECO5) $(TOP_RC5)
	$(call extract_corners,$(TOP_ECO4)/6_1_fill.odb,$(TOP_RC5),max:ss nom:tt min:ff)
	$(call eco_pass,eco5,eco5.tcl,5_9_eco5,ECO_BASE=$(PROJECT)/$(TOP_ECO4) ECO_RC=$(PROJECT)/$(TOP_RC5) CORNERS="slow typ fast")
	$(TOP_ORFS) FLOW_VARIANT=eco5 do-6_report do-gds

# The sixth ECO (flow/eco6.tcl) on the fifth step's layout and its own
# extraction: port registers come back near the mean clock arrival.
TOP_ECO6 = $(TOP)/orfs/results/sky130hd/whf_top/eco6
TOP_RC6 = $(TOP)/eco6_rc
include flow/whf_top/eco6.mk
eco6-top: eco5-top
	$(STAGE) $(TOP)/eco6.sha256 $(TOP_ECO6)/6_final.gds $(TOP)/eco5.sha256 flow/eco6.tcl flow/eco_route.tcl \
	    flow/extract.tcl flow/padding.tcl flow/whf_top/eco6.mk flow/whf_top/eco3.mk $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco6-top

do-eco6-top:
	rm -rf $(TOP_ECO6) $(TOP_RC6)
	mkdir -p $(TOP_ECO6) $(TOP_RC6)
	$(call extract_corners,$(TOP_ECO5)/6_1_fill.odb,$(TOP_RC6),max:ss nom:tt min:ff)
	$(call eco_pass,eco6,eco6.tcl,5_10_eco6,ECO_BASE=$(PROJECT)/$(TOP_ECO5) ECO_RC=$(PROJECT)/$(TOP_RC6) \
	    CORNERS="slow typ fast" ECO6_PORT_SKEW=$(ECO6_PORT_SKEW) ECO3_DELAY_STEP=$(ECO3_DELAY_STEP))
	$(TOP_ORFS) FLOW_VARIANT=eco6 do-6_report do-gds

# The seventh ECO (flow/eco7.tcl) on the sixth step's layout: clock nets
# that a data buffer drives are split among clock buffers near their sinks
TOP_ECO7 = $(TOP)/orfs/results/sky130hd/whf_top/eco7
include flow/whf_top/eco7.mk
eco7-top: eco6-top
	$(STAGE) $(TOP)/eco7.sha256 $(TOP_ECO7)/6_1_fill.odb $(TOP)/eco6.sha256 flow/eco7.tcl flow/eco_route.tcl \
	    flow/padding.tcl flow/whf_top/eco7.mk $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco7-top

do-eco7-top:
	rm -rf $(TOP_ECO7)
	mkdir -p $(TOP_ECO7)
	$(call eco_pass,eco7,eco7.tcl,5_11_eco7,ECO_BASE=$(PROJECT)/$(TOP_ECO6) ECO7_GROUP_RADIUS=$(ECO7_GROUP_RADIUS))

# The third ECO's script once more, as an eighth step, on the seventh's
# layout and its own extraction: the split clock nets' sinks come earlier,
# and paths into them get useful skew, hold is repaired at ff.
TOP_ECO8 = $(TOP)/orfs/results/sky130hd/whf_top/eco8
TOP_RC8 = $(TOP)/eco8_rc
eco8-top: eco7-top
	$(STAGE) $(TOP)/eco8.sha256 $(TOP_ECO8)/6_final.gds $(TOP)/eco7.sha256 flow/eco3.tcl flow/eco_route.tcl \
	    flow/extract.tcl flow/padding.tcl flow/whf_top/eco3.mk $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco8-top

do-eco8-top:
	rm -rf $(TOP_ECO8) $(TOP_RC8)
	mkdir -p $(TOP_ECO8) $(TOP_RC8)
	$(call extract_corners,$(TOP_ECO7)/6_1_fill.odb,$(TOP_RC8),max:ss nom:tt min:ff)
	$(call eco_pass,eco8,eco3.tcl,5_12_eco8,ECO_BASE=$(PROJECT)/$(TOP_ECO7) ECO_RC=$(PROJECT)/$(TOP_RC8) \
	    CORNERS="slow typ fast" ECO3_SETUP_TARGET=$(ECO3_SETUP_TARGET) ECO3_DELAY_STEP=$(ECO3_DELAY_STEP) \
	    ECO3_SLEW_LIMIT=$(ECO3_SLEW_LIMIT) ECO3_SEGMENT=$(ECO3_SEGMENT) ECO3_CLOCK_SLEW=$(ECO3_CLOCK_SLEW))
	$(TOP_ORFS) FLOW_VARIANT=eco8 do-6_report do-gds

# The ninth ECO (flow/eco9.tcl) on the eighth step's layout and its own
# extraction: hold margin on the top's registers that the partitions'
# outputs feed, for the difference between the partition's views and flat
# timing. Its variant is the top's final layout.
TOP_ECO9 = $(TOP)/orfs/results/sky130hd/whf_top/eco9
TOP_RC9 = $(TOP)/eco9_rc
include flow/whf_top/eco9.mk
eco9-top: eco8-top
	$(STAGE) $(TOP)/eco9.sha256 $(TOP_ECO9)/6_final.gds $(TOP)/eco8.sha256 flow/eco9.tcl flow/eco_route.tcl \
	    flow/extract.tcl flow/padding.tcl flow/whf_top/eco9.mk $(TOP_FLOW) -- \
	    $(MAKE) --no-print-directory do-eco9-top

do-eco9-top:
	rm -rf $(TOP_ECO9) $(TOP_RC9)
	mkdir -p $(TOP_ECO9) $(TOP_RC9)
	$(call extract_corners,$(TOP_ECO8)/6_1_fill.odb,$(TOP_RC9),max:ss nom:tt min:ff)
	$(call eco_pass,eco9,eco9.tcl,5_13_eco9,ECO_BASE=$(PROJECT)/$(TOP_ECO8) ECO_RC=$(PROJECT)/$(TOP_RC9) \
	    CORNERS="slow typ fast" ECO9_VIEW_HOLD_MARGIN=$(ECO9_VIEW_HOLD_MARGIN))
	$(TOP_ORFS) FLOW_VARIANT=eco9 do-6_report do-gds

# Sign-off from the sources: every stage to GDS with both ECOs, the sign-off
# runs, the hand-off views and the project's own checks. Up to three steps
# run side by side, each as soon as the steps it reads have ended; the flow
# steps keep 8 threads, so that their results repeat, and the others take 4.
# A failed step does not stop the others. Each step's output is in
# build/signoff-steps, and the closing line counts the steps.
SIGNOFF_STEPS = flow-hitfind flow-top signoff-hitfind signoff-top handoff-check \
    pin-table-check routed-bad-inputs flat-timing bank-paths xcheck xcheck-netlist scan-shift port-skew \
    utilization bank-latency clock-latency bench-load-netlist
SIGNOFF_LOG = $(BUILD)/signoff-steps
step_status = $(addprefix $(SIGNOFF_LOG)/,$(addsuffix .status,$(1)))
.PHONY: signoff signoff-hitfind signoff-top flow-hitfind flow-top
signoff:
	@rm -rf $(SIGNOFF_LOG)
	@mkdir -p $(SIGNOFF_LOG)
	@$(MAKE) --no-print-directory -j3 $(call step_status,$(SIGNOFF_STEPS)) || true
	@passed=0; failed=0; \
	for step in $(SIGNOFF_STEPS); do \
	    echo "=== $$step"; tail -n 3 $(SIGNOFF_LOG)/$$step.log; \
	    if [ "$$(cat $(SIGNOFF_LOG)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "SIGNOFF STEP FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

# A step runs as a make of its own without the job server (-j1), so that the
# flow's stages keep their order, and only once every step that it reads has
# passed: otherwise it would build what that step failed to build itself.
$(SIGNOFF_LOG)/%.status:
	@start=$$(date +%s); \
	for need in $^; do \
	    if [ "$$(cat $$need)" != 0 ]; then \
	        echo "not run: step $$(basename $$need .status) failed" > $(SIGNOFF_LOG)/$*.log; \
	        echo skipped > $@; echo "$*: not run, $$(basename $$need .status) failed"; exit 0; \
	    fi; \
	done; \
	$(MAKE) --no-print-directory -j1 $* NUM_CORES=$(if $(filter flow-%,$*),8,4) > $(SIGNOFF_LOG)/$*.log 2>&1; \
	echo $$? > $@; \
	echo "$*: exit $$(cat $@) after $$(( $$(date +%s) - start )) s"

# What each step reads
$(call step_status,flow-top signoff-hitfind pin-table-check): $(call step_status,flow-hitfind)
$(call step_status,utilization): $(call step_status,flow-top)
$(call step_status,signoff-top): $(call step_status,flow-top signoff-hitfind)
$(call step_status,flat-timing bank-paths xcheck-netlist scan-shift port-skew bank-latency clock-latency \
    bench-load-netlist): $(call step_status,signoff-top)
$(call step_status,handoff-check): $(call step_status,signoff-top)
$(call step_status,routed-bad-inputs): $(call step_status,handoff-check)

flow-hitfind: abstract-hitfind
flow-top: eco9-top

# SIGNOFF_ARGS=--record writes the runs' figures to runs/signoff.csv
SIGNOFF_ARGS ?=
signoff-hitfind: final-hitfind
	signoff run signoff/whf_hitfind.toml --out $(BUILD)/signoff/whf_hitfind -j $(NUM_CORES) $(SIGNOFF_ARGS)

signoff-top: eco9-top
	signoff run signoff/whf_top.toml --out $(BUILD)/signoff/whf_top -j $(NUM_CORES) $(SIGNOFF_ARGS)

# Clock insertion delay and skew of the top's sink groups on the sign-off
# parasitics, one session a corner: build/checks/clock_latency_<corner>.txt
LATENCY_CORNERS = ss_100C_1v60:slow tt_025C_1v80:typ ff_n40C_1v95:fast
.PHONY: clock-latency
clock-latency:
	@mkdir -p $(BUILD)/checks
	@for pair in $(LATENCY_CORNERS); do \
	    corner=$${pair%%:*}; view=$${pair#*:}; \
	    LATENCY_ODB=$(BUILD)/signoff/whf_top/layout/final.odb \
	    LATENCY_SPEF=$(BUILD)/signoff/whf_top/parasitics/$$corner.spef \
	    LATENCY_LIBS="$(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__$$corner.lib \
	        $(KIT)/$(SRAM).lib $(HF)/whf_hitfind_$$view.lib" \
	    LATENCY_SDC=constraints/whf_top.sdc LATENCY_CORNER=$$corner LATENCY_OUT=$(BUILD)/checks/clock_latency_$$corner.txt \
	    $(OPENROAD) -exit -no_init -threads 4 scripts/clock_latency.tcl > $(BUILD)/checks/clock_latency_$$corner.log 2>&1 \
	        || { tail -n 3 $(BUILD)/checks/clock_latency_$$corner.log; exit 1; }; \
	    cat $(BUILD)/checks/clock_latency_$$corner.txt; \
	done

# Steps behind the stages
#
# OpenSTA reads no signed ports (STA-0171), which Yosys writes for kept
# modules; the bits of a mapped netlist carry no sign, so the word goes.
UNSIGN = sed -i -E 's/^( *(input|output|inout|wire)) signed /\1 /'

.PHONY: do-synth-hitfind do-floorplan-hitfind do-abstract-hitfind do-synth-top do-floorplan-top
do-synth-hitfind:
	$(HF_ORFS) do-yosys-canonicalize do-yosys
	$(UNSIGN) $(HF_RESULTS)/1_2_yosys.v
	$(HF_ORFS) do-1_synth

do-floorplan-hitfind:
	rm -f $(HF)/outline.mk
	$(HF_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	test -f $(HF)/outline.mk
	$(HF_ORFS) do-floorplan

# The views' input constraints leave out the 5% derates, which
# flow/view_margin.py adds back as a margin for each corner
do-abstract-hitfind:
	rm -f $(HF)/whf_hitfind.lef $(HF)/whf_hitfind_*.lib
	for corner in slow fast typ; do \
	    $(HF_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/views.tcl CORNERS=$$corner RUN_LOG_NAME_STEM=views_$$corner || exit 1; \
	    test -f $(HF)/whf_hitfind_$$corner.lib || exit 1; \
	    $(PYTHON) flow/view_margin.py $(HF)/whf_hitfind_$$corner.lib $$corner || exit 1; \
	done
	$(PYTHON) flow/antenna_lef.py $(HF_RESULTS)/whf_hitfind.lef $(HF)/whf_hitfind.lef

do-synth-top:
	$(TOP_ORFS) MACRO_LIBS_SLOW='$$(MACRO_LIBS_SYNTH)' do-yosys-canonicalize do-yosys
	$(UNSIGN) $(TOP_RESULTS)/1_2_yosys.v
	$(TOP_ORFS) do-1_synth

do-floorplan-top:
	rm -f $(TOP)/outline.mk
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/outline.tcl RUN_LOG_NAME_STEM=2_0_outline
	test -f $(TOP)/outline.mk
	$(TOP_ORFS) do-floorplan

# CI: the partition through global placement, then its constraints (signoff
# --early: unconstrained endpoints, names that match nothing) and its
# macros and supplies
ci-flow: gp-hitfind
	signoff run signoff/whf_hitfind.toml --early $(HF_RESULTS)/3_3_place_gp.odb \
	    --out $(BUILD)/signoff/whf_hitfind.ci -j $(NUM_CORES)
	CI_ODB=$(HF_RESULTS)/3_3_place_gp.odb $(OPENROAD) -exit -no_init -threads $(NUM_CORES) flow/ci_checks.tcl

# Constraints and taps of both levels before routing: the placed partition,
# and the top's synthesized netlist (or EARLY_TOP=$(TOP_RESULTS)/3_place.odb)
EARLY_TOP ?= $(TOP_RESULTS)/1_2_yosys.v
early: place-hitfind synth-top
	signoff run signoff/whf_hitfind.toml --early $(HF_RESULTS)/3_place.odb \
	    --out $(BUILD)/signoff/whf_hitfind.early -j $(NUM_CORES)
	signoff run signoff/whf_top.toml --early $(EARLY_TOP) \
	    --out $(BUILD)/signoff/whf_top.early -j $(NUM_CORES)

# Floorplan and scan targets of the placed levels
check-floorplan: place-hitfind place-top
	CHECK_LEVEL=whf_hitfind CHECK_ODB=$(HF_RESULTS)/3_place.odb CHECK_FLOORPLAN=$(HF_RESULTS)/2_floorplan.odb \
	    CHECK_CONFIG="flow/common.mk flow/whf_hitfind/config.mk" \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl
	CHECK_LEVEL=whf_top CHECK_ODB=$(TOP_RESULTS)/3_place.odb CHECK_FLOORPLAN=$(TOP_RESULTS)/2_floorplan.odb \
	    CHECK_CONFIG="flow/common.mk flow/whf_top/config.mk" \
	    $(OPENROAD) -exit -no_init -threads $(NUM_CORES) scripts/check_floorplan.tcl

# Pictures of the placed levels: build/whf_hitfind/placed.png, build/whf_top/placed.png
pictures: place-hitfind place-top
	PICTURE_ODB=$(HF_RESULTS)/3_place.odb PICTURE_TSV=$(HF)/placed.tsv $(OPENROAD) -exit -no_init flow/picture.tcl
	klayout -zz -r flow/picture.py -rd tsv=$(HF)/placed.tsv -rd png=$(HF)/placed.png -rd width=900
	PICTURE_ODB=$(TOP_RESULTS)/3_place.odb PICTURE_TSV=$(TOP)/placed.tsv $(OPENROAD) -exit -no_init flow/picture.tcl
	klayout -zz -r flow/picture.py -rd tsv=$(TOP)/placed.tsv -rd png=$(TOP)/placed.png -rd width=1200

.PHONY: clean-hitfind clean-top
clean-hitfind:
	rm -rf $(HF)

clean-top:
	rm -rf $(TOP)

# Slack of the placed levels in the sign-off modes: build/<level>/timing_<mode>.rpt
timing: place-hitfind place-top
	for mode in func shift; do \
	    REPORT_STAGE=3_place REPORT_MODE=$$mode $(HF_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_timing.tcl \
	        RUN_LOG_NAME_STEM=timing_$$mode > $(HF)/timing_$$mode.rpt 2>&1 || exit 1; \
	    grep -q "^worst slack max" $(HF)/timing_$$mode.rpt || exit 1; \
	    REPORT_STAGE=3_place REPORT_MODE=$$mode $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/report_timing.tcl \
	        RUN_LOG_NAME_STEM=timing_$$mode > $(TOP)/timing_$$mode.rpt 2>&1 || exit 1; \
	    grep -q "^worst slack max" $(TOP)/timing_$$mode.rpt || exit 1; \
	done
	grep -H "^worst slack\|^tns" $(HF)/timing_*.rpt $(TOP)/timing_*.rpt

# Pictures of the routed levels from their GDS (build/<level>/routed.png) and
# the top's global-route congestion map (build/whf_top/congestion.png)
.PHONY: pictures-routed congestion-top
pictures-routed: final-hitfind eco9-top
	klayout -zz -r flow/layout_picture.py -rd gds=$(HF_RESULTS)/6_final.gds -rd png=$(HF)/routed.png -rd width=1000
	klayout -zz -r flow/layout_picture.py -rd gds=$(TOP_ECO9)/6_final.gds -rd png=$(TOP)/routed.png -rd width=1200

congestion-top: grt-top
	rm -f $(TOP)/congestion.png
	PICTURE_WIDTH=1200 $(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/congestion.tcl RUN_LOG_NAME_STEM=congestion
	test -f $(TOP)/congestion.png

# Global-route probe of the placed levels (congestion only, no database kept)
.PHONY: route-probe
route-probe: place-hitfind place-top
	$(HF_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/route_probe.tcl RUN_LOG_NAME_STEM=route_probe
	grep -q "Final congestion report" $(HF)/orfs/logs/sky130hd/whf_hitfind/base/route_probe.log
	$(TOP_ORFS) run RUN_SCRIPT=$(PROJECT)/flow/route_probe.tcl RUN_LOG_NAME_STEM=route_probe
	grep -q "Final congestion report" $(TOP)/orfs/logs/sky130hd/whf_top/base/route_probe.log
	grep -A10 "Final congestion report" $(HF)/orfs/logs/sky130hd/whf_hitfind/base/route_probe.log \
	    $(TOP)/orfs/logs/sky130hd/whf_top/base/route_probe.log

# Reference model, cases, bench and probe
.PHONY: model-test cases cases-check harness-check bench bench-wires bench-load bench-load-netlist probe
model-test:
	$(PYTHON) -m unittest discover -s model

cases:
	$(PYTHON) tests/cases/generate.py

# The committed cases must be what the generator writes
cases-check:
	rm -rf $(BUILD)/cases-check
	mkdir -p $(BUILD)/cases-check
	cp -r model tests $(BUILD)/cases-check/
	cd $(BUILD)/cases-check && $(PYTHON) tests/cases/generate.py > /dev/null
	diff -r -q -x '__pycache__' tests/cases $(BUILD)/cases-check/tests/cases

# The partition's bench holds the top's RTL without the WIRES override
harness-check:
	$(PYTHON) tb/partition_harness.py --check

bench: bench-wires bench-load
	tb/run_bench.sh

# The top built with WIRES = 10 (40 wires)
bench-wires:
	BENCH_OUT=$(BUILD)/bench_wires tb/run_wires.sh

# The top at WIRES = 8 and 10 under a steady load with one long readout stall
bench-load:
	BENCH_OUT=$(BUILD)/bench_load tb/run_load.sh

# The load bench on the netlists of both levels' sign-off layouts (WIRES = 8)
bench-load-netlist:
	LOAD_NETLIST="$(BUILD)/signoff/whf_top/layout/final.v $(BUILD)/signoff/whf_hitfind/layout/final.v" \
	    BENCH_OUT=$(BUILD)/bench_load_netlist tb/run_load.sh

probe:
	tests/probe/run.sh workload conflict

# Project checks that signoff does not make
-include scripts/checks.mk

# Hand-off views for chip integration
-include scripts/handoff.mk

# Partition pin table for chip integration
-include scripts/pin_table.mk

# The checks that need the routed levels, each on its bad input: the
# hand-off check with a partition budget 0.1 ns off and with one exception's
# reason removed, the pin table check on a hand-edited table, the port skew
# check on parasitics that lack one net, the bank latency probe on the routed
# netlist with one of its registers renamed
.PHONY: routed-bad-inputs
routed-bad-inputs: handoff
	@mkdir -p $(BUILD)/checks/bad
	@failed=0; \
	for case in handoff_bad_budget:HANDOFF handoff_bad_reason:HANDOFF pin_table_stale:PIN port_skew_missing_net:PORT \
	    probe_missing_register:BANK; do \
	    script=$${case%%:*}; verdict="$${case#*:}"; \
	    if tests/cases/$$script.sh $(BUILD)/checks/bad > $(BUILD)/checks/bad/$$script.log 2>&1; then \
	        echo "$$script: the check passed on its bad input"; failed=$$((failed + 1)); \
	    elif grep -q "^$$verdict.* FAIL" $(BUILD)/checks/bad/$$script.log; then \
	        echo "$$script: FAIL as expected"; \
	    else echo "$$script: no verdict (see $(BUILD)/checks/bad/$$script.log)"; failed=$$((failed + 1)); fi; \
	done; \
	if [ $$failed -eq 0 ]; then echo "ROUTED BAD INPUTS PASS"; else echo "ROUTED BAD INPUTS FAIL"; exit 1; fi

# CI: function sign-off of both levels, the bench at WIRES = 10, the load bench, the
# partition flow through global placement, the early constraint checks and
# the floorplan script. CI builds in a folder of its own, with the
# partition's views taken from placement, so that it stops at the top's
# placement. The function checks and the flow run side by side in two
# lanes, each step's output in build/ci/logs; the closing line counts the
# steps.
CI_FUNCTION = model-test cases-check harness-check ci-signoff-top ci-signoff-hitfind bench-wires bench-load probe xcheck \
    checks-bad-inputs
CI_FLOW = ci-flow early check-floorplan
CI_LOGS = $(BUILD)/ci/logs
.PHONY: ci ci-lane ci-signoff-top ci-signoff-hitfind
ci:
	@rm -rf $(CI_LOGS)
	@mkdir -p $(CI_LOGS)
	@$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FLOW)" NUM_CORES=$(NUM_CORES) & flow=$$!; \
	$(MAKE) --no-print-directory ci-lane CI_LANE="$(CI_FUNCTION)"; \
	wait $$flow; \
	passed=0; failed=0; \
	for step in $(CI_FUNCTION) $(CI_FLOW); do \
	    echo "=== $$step"; cat $(CI_LOGS)/$$step.log; \
	    if [ "$$(cat $(CI_LOGS)/$$step.status 2>/dev/null)" = 0 ]; then passed=$$((passed + 1)); \
	    else failed=$$((failed + 1)); echo "CI STEP FAILED: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0

ci-lane:
	@for step in $(CI_LANE); do \
	    start=$$(date +%s); \
	    $(MAKE) --no-print-directory $$step BUILD=$(BUILD)/ci VIEWS_STAGE=3_place > $(CI_LOGS)/$$step.log 2>&1; \
	    echo $$? > $(CI_LOGS)/$$step.status; \
	    echo "$$step: exit $$(cat $(CI_LOGS)/$$step.status) after $$(( $$(date +%s) - start )) s"; \
	done

ci-signoff-top:
	signoff run signoff/whf_top.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/whf_top.ci

ci-signoff-hitfind:
	signoff run signoff/whf_hitfind.toml --only lock,design,bench,coverage,mutants --out $(BUILD)/signoff/whf_hitfind.ci-function
