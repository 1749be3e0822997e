# Hand-off views of both levels for chip integration: build/handoff/<level>/

# Included anywhere in a makefile, this file leaves its default goal alone
HANDOFF_DEFAULT_GOAL := $(.DEFAULT_GOAL)

BUILD ?= build
OPENROAD ?= openroad
PYTHON ?= python3
HANDOFF ?= $(BUILD)/handoff
HANDOFF_SIGNOFF ?= $(BUILD)/signoff
HANDOFF_LEVELS ?= whf_hitfind whf_top
HANDOFF_CORNERS = ss_100C_1v60 tt_025C_1v80 ff_n40C_1v95
HANDOFF_MODES = func shift
HANDOFF_THREADS ?= 1
HANDOFF_JOBS ?= 4

# Final databases as the sign-off configurations name them
signoff_file = $(shell sed -n '/^\[files\]/,/^\[/s/^$(2) *= *"\(.*\)"/\1/p' signoff/$(1).toml)
HANDOFF_ODB_whf_hitfind ?= $(call signoff_file,whf_hitfind,odb)
HANDOFF_GDS_whf_hitfind ?= $(call signoff_file,whf_hitfind,gds)
HANDOFF_ODB_whf_top ?= $(call signoff_file,whf_top,odb)
HANDOFF_GDS_whf_top ?= $(call signoff_file,whf_top,gds)

# Constraints of each level
HANDOFF_SDC_whf_hitfind = constraints/whf_hitfind.sdc
HANDOFF_SDC_whf_top = constraints/whf_top.sdc

# Liberty of each corner: the cells, and at the top the SRAM (typical view
# only) and the partition's view of the corner's role
HANDOFF_CELL_LIB ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__CORNER.lib
HANDOFF_MACRO_LIBS_whf_hitfind ?=
HANDOFF_MACRO_LIBS_whf_top ?= $(BUILD)/kit/sky130_sram_1kbyte_1rw1r_32x256_8.lib \
    $(BUILD)/whf_hitfind/whf_hitfind_ROLE.lib
HANDOFF_ROLE_ss_100C_1v60 = slow
HANDOFF_ROLE_tt_025C_1v80 = typ
HANDOFF_ROLE_ff_n40C_1v95 = fast
handoff_libs = $(subst CORNER,$(2),$(HANDOFF_CELL_LIB)) $(subst ROLE,$(HANDOFF_ROLE_$(2)),$(HANDOFF_MACRO_LIBS_$(1)))
all_macro_libs = $(foreach role,slow typ fast,$(subst ROLE,$(role),$(HANDOFF_MACRO_LIBS_$(1))))

HANDOFF_SESSION = $(OPENROAD) -exit -no_init -no_splash -threads $(HANDOFF_THREADS) scripts/handoff.tcl
handoff_files = $(addprefix $(HANDOFF)/$(1)/$(1),.gds .v .pg.v .lef $(foreach corner,$(HANDOFF_CORNERS),_$(corner).lib \
    _$(corner).spef $(foreach mode,$(HANDOFF_MODES),_$(mode)_$(corner).sdc)))

# An SDC target's stem is MODE_CORNER
stem_mode = $(firstword $(subst _, ,$(1)))
stem_corner = $(patsubst $(call stem_mode,$(1))_%,%,$(1))

define handoff_rules
$(HANDOFF)/$(1)/$(1).gds: $(HANDOFF_GDS_$(1))
	mkdir -p $$(@D)
	cp $$< $$@

$(HANDOFF)/$(1)/$(1).v $(HANDOFF)/$(1)/$(1).pg.v $(HANDOFF)/$(1)/$(1).lef &: $(HANDOFF_ODB_$(1)) \
        scripts/handoff.tcl flow/antenna_lef.py
	mkdir -p $$(@D)/logs
	HANDOFF_VIEW=netlist HANDOFF_ODB=$$< HANDOFF_OUT=$(HANDOFF)/$(1)/$(1) \
	    $(HANDOFF_SESSION) > $$(@D)/logs/netlist.log 2>&1 || { tail -n 5 $$(@D)/logs/netlist.log; exit 1; }
	$(PYTHON) flow/antenna_lef.py $(HANDOFF)/$(1)/$(1).abstract.lef $(HANDOFF)/$(1)/$(1).lef
	rm $(HANDOFF)/$(1)/$(1).abstract.lef

$(HANDOFF)/$(1)/$(1)_%.spef: $(HANDOFF_SIGNOFF)/$(1)/parasitics/%.spef
	mkdir -p $$(@D)/logs
	cp $$< $$@

$(HANDOFF)/$(1)/$(1)_%.lib: $(HANDOFF_ODB_$(1)) $(HANDOFF)/$(1)/$(1)_%.spef $(HANDOFF_SDC_$(1)) \
        scripts/handoff.tcl $(call all_macro_libs,$(1))
	HANDOFF_VIEW=lib HANDOFF_ODB=$$< HANDOFF_SPEF=$$(word 2,$$^) HANDOFF_SDC=$(HANDOFF_SDC_$(1)) \
	    HANDOFF_LIBS="$$(call handoff_libs,$(1),$$*)" HANDOFF_LIBRARY=$(1)_$$* HANDOFF_OUT=$$@.tmp \
	    $(HANDOFF_SESSION) > $$(@D)/logs/$$(@F).log 2>&1 || { tail -n 5 $$(@D)/logs/$$(@F).log; exit 1; }
	mv $$@.tmp $$@

# One SDC for each mode and corner. Sign-off counts the port budgets from
# the register nearest the mean clock arrival of the corner, and no single
# register is within 1 ps of the mean at all three corners (about 10 ps off
# at best in runs P4 and T6). The SDC must not lean on the tool installation.
# write_sdc drops comments, and set_case_analysis has no -comment, so each
# exception gets its reason again from the constraints it came from.
$(HANDOFF)/$(1)/$(1)_%.sdc: $(HANDOFF_ODB_$(1)) $(foreach corner,$(HANDOFF_CORNERS),$(HANDOFF)/$(1)/$(1)_$(corner).spef) \
        $(HANDOFF_SDC_$(1)) scripts/handoff.tcl scripts/handoff.py $(call all_macro_libs,$(1))
	HANDOFF_VIEW=sdc HANDOFF_ODB=$$< HANDOFF_SPEF=$(HANDOFF)/$(1)/$(1)_$$(call stem_corner,$$*).spef \
	    HANDOFF_MODE=$$(call stem_mode,$$*) HANDOFF_SDC=$(HANDOFF_SDC_$(1)) \
	    HANDOFF_LIBS="$$(call handoff_libs,$(1),$$(call stem_corner,$$*))" HANDOFF_OUT=$$@.tmp \
	    $(HANDOFF_SESSION) > $$(@D)/logs/$$(@F).log 2>&1 || { tail -n 5 $$(@D)/logs/$$(@F).log; exit 1; }
	test -s $$@.tmp
	$(PYTHON) scripts/handoff.py reasons $(HANDOFF_SDC_$(1)) $$@.tmp
	if grep -nE '(^|[[:space:];[{])(source|read_sdc|include)[[:space:]]|/opt' $$@.tmp; then \
	    echo "$$@: the lines above source a file or name /opt"; exit 1; fi
	mv $$@.tmp $$@
endef
$(foreach level,$(HANDOFF_LEVELS),$(eval $(call handoff_rules,$(level))))

.PHONY: handoff handoff-check $(addprefix handoff-check-,$(HANDOFF_LEVELS))
handoff: $(foreach level,$(HANDOFF_LEVELS),$(call handoff_files,$(level)))

# Sign-off timing of each level on its hand-off SDC, in its own folder.
# Every check of the run must pass, and its slacks must equal the project's.
handoff-check: handoff
	@failed=0; \
	for level in $(HANDOFF_LEVELS); do \
	    $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) handoff-check-$$level \
	        || failed=$$((failed + 1)); \
	done; \
	test $$failed -eq 0

$(addprefix handoff-check-,$(HANDOFF_LEVELS)): handoff-check-%:
	$(PYTHON) scripts/handoff.py config signoff/$*.toml $(HANDOFF)/$* $(HANDOFF)/$*/check
	rm -rf $(HANDOFF)/$*/signoff-timing
	signoff run $(HANDOFF)/$*/check/$*.toml --only timing --out $(HANDOFF)/$*/signoff-timing -j $(HANDOFF_JOBS) \
	    > $(HANDOFF)/$*/check/signoff.log 2>&1; echo "sign-off run: $$(tail -n 1 $(HANDOFF)/$*/check/signoff.log)"
	$(PYTHON) scripts/handoff.py compare signoff/$*.toml $(HANDOFF_SIGNOFF)/$*/report.json \
	    $(HANDOFF)/$*/signoff-timing/report.json $(HANDOFF_CORNERS)

.DEFAULT_GOAL := $(HANDOFF_DEFAULT_GOAL)
