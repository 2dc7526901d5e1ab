# Gyumri-AQM build

SHELL := /bin/bash
.DEFAULT_GOAL := help
export TMPDIR := /tmp

SIGNOFF ?= signoff
LEVELS := aqm_slice aqm_top

help:
	@echo "make test           CI checks: lock, design, bench, mutants, slice flow to global placement, early sign-off, floorplan check"
	@echo "make cases          regenerate tests/cases from the reference model"
	@echo "make bench          run both levels' benches through signoff"
	@echo "make slice-place    slice flow through detailed placement"
	@echo "make top-place      top flow through detailed placement"
	@echo "make signoff        rebuild every level and run the whole sign-off"
	@echo "make handoff        hand-off views of the signed-off slice and block into build/handoff"

# reference model cases
cases:
	python3 model/gen_slice_cases.py
	python3 model/gen_fourstate_case.py

# function checks
bench:
	$(SIGNOFF) run signoff/aqm_slice.toml --only lock,design,bench --out build/signoff/bench_slice
	$(SIGNOFF) run signoff/aqm_top.toml --only lock,design,bench --out build/signoff/bench_top

mutants:
	$(SIGNOFF) run signoff/aqm_slice.toml --only mutants --out build/signoff/mutants_slice
	$(SIGNOFF) run signoff/aqm_top.toml --only mutants --out build/signoff/mutants_top

# Every level from a clean checkout to GDS, the sign-off command and the project's own checks
signoff:
	scripts/signoff_all.sh

# CI: function checks, the slice through global placement, early sign-off, floorplan check
test:
	scripts/run_tests.sh

# Block netlist with the slice as a black box, for the early sign-off before the slice has views
TOP_EARLY_WORK := $(abspath build/ci/top)
TOP_EARLY_NETLIST := $(TOP_EARLY_WORK)/results/ihp-sg13g2/aqm_top/base/1_2_yosys.v
TOP_EARLY_FILES = $(shell sed -n '/^export VERILOG_FILES ?= /,/aqm_top.sv$$/p' flow/aqm_top/config.mk | tr -d '\\' | sed 's/export VERILOG_FILES ?= //' | xargs) build/ci/aqm_slice_ports.sv

top-early-synth:
	tclsh scripts/slice_ports_stub.tcl
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/aqm_top/config.mk) WORK_HOME=$(TOP_EARLY_WORK) \
	  "VERILOG_FILES=$(TOP_EARLY_FILES)" ADDITIONAL_LIBS= ADDITIONAL_SLOW_LIBS= ADDITIONAL_FAST_LIBS= ADDITIONAL_LEFS= \
	  SYNTH_BLACKBOXES=aqm_slice $(TOP_EARLY_NETLIST)

top-early: top-early-synth
	$(SIGNOFF) run signoff/aqm_top.toml --early $(TOP_EARLY_NETLIST) --out build/signoff/early_top

# Prerequisite of the content digests that decide whether a stage is redone
FORCE:

-include flow/aqm_slice/stages.mk
-include flow/aqm_top/stages.mk
-include flow/aqm_top/eco2.mk
-include flow/aqm_top/eco3.mk
-include flow/checks.mk
-include flow/layout_checks.mk
-include flow/signoff_checks.mk
-include flow/handoff.mk
-include flow/formal.mk

.PHONY: help cases bench mutants test signoff top-early-synth top-early
