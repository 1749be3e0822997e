# Partition pin table for chip integration: doc/partition_pins.rst

# Included anywhere in a makefile, this file leaves its default goal alone
PIN_TABLE_DEFAULT_GOAL := $(.DEFAULT_GOAL)

BUILD ?= build
OPENROAD ?= openroad
PIN_TABLE_WORK ?= $(BUILD)/pin-table
PIN_TABLE_ODB ?= $(BUILD)/whf_hitfind/orfs/results/sky130hd/whf_hitfind/base/6_final.odb
PIN_TABLE_DOC ?= doc/partition_pins.rst
PIN_TABLE_SESSION = PIN_TABLE_ODB=$(PIN_TABLE_ODB) PIN_TABLE_WORK=$(PIN_TABLE_WORK) \
    $(OPENROAD) -exit -no_init -no_splash -threads 1 scripts/pin_table.tcl

.PHONY: pin-table pin-table-check

pin-table:
	mkdir -p $(PIN_TABLE_WORK)
	PIN_TABLE_OUT=$(PIN_TABLE_DOC) $(PIN_TABLE_SESSION) > $(PIN_TABLE_WORK)/pin_table.log 2>&1 \
	    || { tail -n 5 $(PIN_TABLE_WORK)/pin_table.log; exit 1; }
	tail -n 1 $(PIN_TABLE_WORK)/pin_table.log

# The committed table against one written now from the same database
pin-table-check:
	@mkdir -p $(PIN_TABLE_WORK)/check
	@rm -f $(PIN_TABLE_WORK)/check/partition_pins.rst
	@if ! PIN_TABLE_OUT=$(PIN_TABLE_WORK)/check/partition_pins.rst $(PIN_TABLE_SESSION) \
	        > $(PIN_TABLE_WORK)/check/pin_table.log 2>&1; then \
	    tail -n 5 $(PIN_TABLE_WORK)/check/pin_table.log; \
	    echo "PIN TABLE FAIL (the table could not be written, see $(PIN_TABLE_WORK)/check/pin_table.log)"; exit 1; \
	fi
	@if ! test -f $(PIN_TABLE_DOC); then echo "PIN TABLE FAIL ($(PIN_TABLE_DOC) is missing)"; exit 1; fi
	@if ! diff -u $(PIN_TABLE_DOC) $(PIN_TABLE_WORK)/check/partition_pins.rst; then \
	    echo "PIN TABLE FAIL ($(PIN_TABLE_DOC) differs from the final database, run make pin-table)"; exit 1; \
	fi
	@echo "PIN TABLE PASS ($(PIN_TABLE_DOC) matches $(PIN_TABLE_ODB))"

.DEFAULT_GOAL := $(PIN_TABLE_DEFAULT_GOAL)
