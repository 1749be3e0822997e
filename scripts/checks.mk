# Checks of both levels beside the sign-off tool, each ending in one verdict line

# Included anywhere in a makefile, this file leaves its default goal alone
CHECKS_DEFAULT_GOAL := $(.DEFAULT_GOAL)

BUILD ?= build
OPENROAD ?= openroad
STA ?= sta
CHECKS = $(BUILD)/checks
CHECK_THREADS ?= 4
SIGNOFF_OUT ?= $(BUILD)/signoff
CHECK_HF_RESULTS = $(BUILD)/whf_hitfind/orfs/results/sky130hd/whf_hitfind/base
CHECK_TOP_RESULTS = $(BUILD)/whf_top/orfs/results/sky130hd/whf_top/base

# Latest database of a level, and the latest one with a clock tree; the
# top's timing ECO writes a variant of its own
CHECK_TOP_ECO = $(BUILD)/whf_top/orfs/results/sky130hd/whf_top/eco9
latest_odb = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 4_cts.odb 3_place.odb)))
tree_odb = $(firstword $(wildcard $(addprefix $(1)/,6_final.odb 4_cts.odb)))

# Netlists and parasitics of each level: sign-off's once it has written
# them, until then a netlist written from the level's latest database with
# parasitics estimated from placement, which the timing checks call PARTIAL
FINAL_TOP = $(SIGNOFF_OUT)/whf_top/layout/final.v
FINAL_HITFIND = $(SIGNOFF_OUT)/whf_hitfind/layout/final.v
ifneq ($(wildcard $(FINAL_TOP)),)
CHECK_TOP_NETLIST ?= $(FINAL_TOP)
CHECK_TOP_SPEF ?= $(CHECKS)/spef/whf_top_CORNER.spef
TOP_STAGE = final
else
CHECK_TOP_ODB ?= $(firstword $(wildcard $(CHECK_TOP_ECO)/6_final.odb) $(call latest_odb,$(CHECK_TOP_RESULTS)))
CHECK_TOP_NETLIST ?= $(CHECKS)/netlists/whf_top.v
CHECK_TOP_SPEF ?= $(CHECKS)/netlists/whf_top.spef
TOP_STAGE = $(notdir $(CHECK_TOP_ODB)) with estimated parasitics
endif
ifneq ($(wildcard $(FINAL_HITFIND)),)
CHECK_HITFIND_NETLIST ?= $(FINAL_HITFIND)
CHECK_HITFIND_SPEF ?= $(CHECKS)/spef/whf_hitfind_CORNER.spef
HITFIND_STAGE = final
else
CHECK_HITFIND_ODB ?= $(call latest_odb,$(CHECK_HF_RESULTS))
CHECK_HITFIND_NETLIST ?= $(CHECKS)/netlists/whf_hitfind.v
CHECK_HITFIND_SPEF ?= $(CHECKS)/netlists/whf_hitfind.spef
HITFIND_STAGE = $(notdir $(CHECK_HITFIND_ODB)) with estimated parasitics
endif
CHECK_STAGE ?= $(if $(filter-out final,$(TOP_STAGE) $(HITFIND_STAGE)),whf_top $(TOP_STAGE) and whf_hitfind $(HITFIND_STAGE),final)

# Clocks are ideal until the top has a tree
CHECK_CLOCKS ?= $(if $(or $(wildcard $(FINAL_TOP)),$(call tree_odb,$(CHECK_TOP_RESULTS))),propagated,ideal)

$(CHECKS)/netlists/whf_top.v: $(CHECK_TOP_ODB)
	mkdir -p $(@D)
	EXPORT_ODB=$< EXPORT_NETLIST=$@ EXPORT_SPEF=$(@:.v=.spef) \
	    $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/export_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -n 5 $(@:.v=.log); rm -f $@; exit 1; }

$(CHECKS)/netlists/whf_hitfind.v: $(CHECK_HITFIND_ODB)
	mkdir -p $(@D)
	EXPORT_ODB=$< EXPORT_NETLIST=$@ EXPORT_SPEF=$(@:.v=.spef) \
	    $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/export_netlist.tcl > $(@:.v=.log) 2>&1 \
	    || { tail -n 5 $(@:.v=.log); rm -f $@; exit 1; }

$(CHECKS)/netlists/%.spef: $(CHECKS)/netlists/%.v
	test -f $@

# Sign-off's SPEF divides its hierarchy with |, the checks read / (see
# scripts/spef_divider.py)
$(CHECKS)/spef/whf_top_%.spef: $(SIGNOFF_OUT)/whf_top/parasitics/%.spef
	mkdir -p $(@D)
	python3 scripts/spef_divider.py $< $@

$(CHECKS)/spef/whf_hitfind_%.spef: $(SIGNOFF_OUT)/whf_hitfind/parasitics/%.spef
	mkdir -p $(@D)
	python3 scripts/spef_divider.py $< $@

# Inputs that this file makes, for both corners
made_inputs = $(filter $(CHECKS)/%,$(foreach corner,ss_100C_1v60 ff_n40C_1v95,$(subst CORNER,$(corner),$(1))))

FLAT_INPUTS = FLAT_TOP_NETLIST=$(CHECK_TOP_NETLIST) FLAT_PARTITION_NETLIST=$(CHECK_HITFIND_NETLIST) \
    FLAT_TOP_SPEF=$(CHECK_TOP_SPEF) FLAT_PARTITION_SPEF=$(CHECK_HITFIND_SPEF) \
    FLAT_CLOCKS=$(CHECK_CLOCKS) FLAT_STAGE="$(CHECK_STAGE)" CHECK_JOBS=$(CHECK_THREADS)

.PHONY: checks flat-timing bank-paths port-skew utilization xcheck xcheck-netlist scan-shift bank-latency \
    checks-bad-inputs

checks: utilization xcheck xcheck-netlist bank-latency flat-timing bank-paths port-skew scan-shift

# Setup and hold of both levels flat, both modes, both corners:
# build/checks/flat_timing.rpt
flat-timing: $(call made_inputs,$(CHECK_TOP_NETLIST) $(CHECK_HITFIND_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_HITFIND_SPEF))
	$(FLAT_INPUTS) FLAT_OUT=$(CHECKS)/flat_timing $(STA) -no_init -exit scripts/flat_timing.tcl

# Write and read paths of every bank, flat, func at ss_100C_1v60:
# build/checks/bank_paths.rpt
bank-paths: $(call made_inputs,$(CHECK_TOP_NETLIST) $(CHECK_HITFIND_NETLIST) $(CHECK_TOP_SPEF) $(CHECK_HITFIND_SPEF))
	$(FLAT_INPUTS) BANK_REPORT=$(CHECKS)/bank_paths.rpt $(STA) -no_init -exit scripts/bank_paths.tcl

# Clock arrival at the port registers of each level: build/checks/port_skew.rpt.
# A level is read from sign-off's database with the parasitics extracted from
# it. Before sign-off, its latest database with a clock tree (4_cts.odb or
# 6_final.odb) is read with parasitics estimated from placement.
PORT_LEVELS ?= whf_hitfind whf_top
PORT_ODB_whf_hitfind ?= $(or $(wildcard $(SIGNOFF_OUT)/whf_hitfind/layout/final.odb),$(call tree_odb,$(CHECK_HF_RESULTS)),$(CHECK_HF_RESULTS)/4_cts.odb)
PORT_ODB_whf_top ?= $(or $(wildcard $(SIGNOFF_OUT)/whf_top/layout/final.odb),$(wildcard $(CHECK_TOP_ECO)/6_final.odb),$(call tree_odb,$(CHECK_TOP_RESULTS)),$(CHECK_TOP_RESULTS)/4_cts.odb)
PORT_SPEF_whf_hitfind ?= $(patsubst %/layout/final.odb,%/parasitics/CORNER.spef,$(filter %/layout/final.odb,$(PORT_ODB_whf_hitfind)))
PORT_SPEF_whf_top ?= $(patsubst %/layout/final.odb,%/parasitics/CORNER.spef,$(filter %/layout/final.odb,$(PORT_ODB_whf_top)))
PORT_PARTITION_LIB ?= $(BUILD)/whf_hitfind/whf_hitfind_ROLE.lib
port-skew:
	PORT_LEVELS="$(PORT_LEVELS)" PORT_OUT=$(CHECKS)/port_skew PORT_PARTITION_LIB=$(PORT_PARTITION_LIB) \
	    PORT_ODB_whf_hitfind=$(PORT_ODB_whf_hitfind) PORT_SPEF_whf_hitfind=$(PORT_SPEF_whf_hitfind) \
	    PORT_ODB_whf_top=$(PORT_ODB_whf_top) PORT_SPEF_whf_top=$(PORT_SPEF_whf_top) CHECK_JOBS=$(CHECK_THREADS) \
	    $(OPENROAD) -exit -no_init -threads 1 scripts/port_skew.tcl

# Utilization at the floorplan of both levels
UTIL_LEVELS ?= whf_hitfind $(CHECK_HF_RESULTS)/1_synth.odb $(CHECK_HF_RESULTS)/2_floorplan.odb \
    whf_top $(CHECK_TOP_RESULTS)/1_synth.odb $(CHECK_TOP_RESULTS)/2_floorplan.odb
utilization:
	UTIL_LEVELS="$(UTIL_LEVELS)" $(OPENROAD) -exit -no_init -threads $(CHECK_THREADS) scripts/utilization.tcl

# Reset from an unknown state in Icarus: the RTL, or XCHECK_NETLIST="top.v partition.v"
XCHECK_NETLIST ?=
xcheck:
	XCHECK_NETLIST="$(XCHECK_NETLIST)" XCHECK_OUT=$(CHECKS)/xcheck tests/xcheck/run.sh

# The same on the final netlists of both levels
xcheck-netlist:
	XCHECK_NETLIST="$(FINAL_TOP) $(FINAL_HITFIND)" XCHECK_OUT=$(CHECKS)/xcheck_netlist tests/xcheck/run.sh

# Scan shift through every chain of a netlist of both levels
SCAN_NETLIST ?= $(CHECK_TOP_NETLIST) $(CHECK_HITFIND_NETLIST)
scan-shift: $(call made_inputs,$(SCAN_NETLIST))
	SCAN_NETLIST="$(SCAN_NETLIST)" SCAN_OUT=$(CHECKS)/scan tests/scan/run.sh

# Bank read latency of a netlist of both levels: each level's final netlist
# once it exists, until then its synthesized one
LATENCY_NETLIST ?= $(or $(wildcard $(FINAL_TOP)),$(CHECK_TOP_RESULTS)/1_2_yosys.v) \
    $(or $(wildcard $(FINAL_HITFIND)),$(CHECK_HF_RESULTS)/1_2_yosys.v)
bank-latency:
	@if NETLIST="$(LATENCY_NETLIST)" timeout 3600 tests/probe/run.sh workload conflict; then \
	    echo "BANK LATENCY PASS"; else echo "BANK LATENCY FAIL"; exit 1; fi

# Every check on its bad input in tests/cases, where each must fail
checks-bad-inputs:
	tests/cases/bad_inputs.sh

.DEFAULT_GOAL := $(CHECKS_DEFAULT_GOAL)
