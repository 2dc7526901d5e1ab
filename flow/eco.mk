# Release 1.2: metal-only functional ECO on the signed-off 1.1 databases

ECO_WORK := build/eco
ECO_SRC := $(ECO_WORK)/src
ECO_STAMPS := $(ECO_WORK)/stamps
ECO_THREADS ?= 8
ECO_VARIANT := eco12

# patched sources: eco/rtl.patch and eco/tests.patch on a copy of the trees
ECO_SRC_INPUTS = eco/rtl.patch eco/tests.patch scripts/eco/make_src.py $(shell git ls-files rtl tb model tests designs doc 2>/dev/null)

eco-src: FORCE
	@scripts/stage_stamp.sh check $(ECO_STAMPS)/src $(ECO_SRC_INPUTS) 2>/dev/null && test -d $(ECO_SRC)/rtl || \
	  { python3 scripts/eco/make_src.py && scripts/stage_stamp.sh write $(ECO_STAMPS)/src $(ECO_SRC_INPUTS); }

# the same tests on the 1.1 RTL, where the directed cases of the faults must fail
eco-base-src:
	python3 scripts/eco/make_src.py --tests-only

# sign-off configurations of the ECO levels, from the base ones; rebuilt compares them with the committed ones
eco-configs:
	python3 scripts/eco/make_configs.py build/eco

# renew the committed configurations after a change of the generator or the base configurations
eco-configs-update:
	python3 scripts/eco/make_configs.py signoff

# Resynthesize the patched RTL of each level with the base flow's settings
ECO_SLICE_SYNTH := $(abspath $(ECO_WORK)/synth_slice)
ECO_TOP_SYNTH := $(abspath $(ECO_WORK)/synth_top)
ECO_SLICE_NETLIST := $(ECO_SLICE_SYNTH)/results/ihp-sg13g2/aqm_slice/base/1_2_yosys.v
ECO_TOP_NETLIST := $(ECO_TOP_SYNTH)/results/ihp-sg13g2/aqm_top/base/1_2_yosys.v

eco-slice-synth: eco-src
	@scripts/stage_stamp.sh check $(ECO_STAMPS)/synth_slice $(addprefix $(ECO_SRC)/rtl/,$(SLICE_RTL_FILES)) flow/aqm_slice/config.mk \
	  flow/aqm_slice/aqm_slice_flow.sdc constraints/aqm_slice.sdc && test -s $(ECO_SLICE_NETLIST) || { \
	  rm -rf $(ECO_SLICE_SYNTH) && \
	  $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(ECO_SLICE_SYNTH) \
	    SLICE_VERILOG_FILES="$(addprefix $(abspath $(ECO_SRC))/rtl/,$(SLICE_RTL_FILES))" synth && \
	  scripts/stage_stamp.sh write $(ECO_STAMPS)/synth_slice $(addprefix $(ECO_SRC)/rtl/,$(SLICE_RTL_FILES)) flow/aqm_slice/config.mk \
	    flow/aqm_slice/aqm_slice_flow.sdc constraints/aqm_slice.sdc; }

# The block is resynthesized on the 1.1 slice views, whose ports the ECO keeps
ECO_TOP_RTL = $(foreach file,$(TOP_RTL_FILES),$(ECO_SRC)/$(file))
ECO_TOP_SYNTH_INPUTS = $(ECO_TOP_RTL) $(filter-out $(TOP_RTL_FILES),$(TOP_SYNTH_INPUTS))

eco-top-synth: eco-src
	@scripts/stage_stamp.sh check $(ECO_STAMPS)/synth_top $(ECO_TOP_SYNTH_INPUTS) && test -s $(ECO_TOP_NETLIST) || { \
	  rm -rf $(ECO_TOP_SYNTH) && \
	  $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(ECO_TOP_SYNTH) \
	    TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS) VERILOG_FILES="$(ECO_TOP_RTL)" synth && \
	  scripts/stage_stamp.sh write $(ECO_STAMPS)/synth_top $(ECO_TOP_SYNTH_INPUTS); }

# Registers whose logic the patch changes, from the base and patched netlists
eco-changed: eco-slice-synth eco-top-synth
	python3 scripts/eco/changed_logic.py aqm_slice $(SLICE_RESULTS)/1_2_yosys.v $(ECO_SLICE_NETLIST) eco/aqm_slice.changed
	python3 scripts/eco/changed_logic.py aqm_top $(TOP_RESULTS)/1_2_yosys.v $(ECO_TOP_NETLIST) eco/aqm_top.changed

# Slice ECO on the slice's signed-off database (after its timing ECO)
ECO_SLICE := $(ECO_WORK)/aqm_slice
ECO_SLICE_VARIANT := $(SLICE_WORK)/results/ihp-sg13g2/aqm_slice/$(ECO_VARIANT)
ECO_SLICE_INPUTS := eco/aqm_slice_eco.tcl eco/spares.tcl flow/common/fastroute.tcl $(SLICE_ECO)/6_final.odb

eco-slice: $(SLICE_ECO)/6_final.odb eco-changed
	@scripts/stage_stamp.sh check $(ECO_STAMPS)/slice $(ECO_SLICE_INPUTS) && test -s $(ECO_SLICE)/6_final.gds || { \
	  mkdir -p $(ECO_SLICE_VARIANT) $(ECO_SLICE)/reports && rm -f $(ECO_SLICE_VARIANT)/6_1_fill.odb $(ECO_SLICE)/6_final.* && \
	  ECO_START=$(SLICE_ECO)/6_final.odb ECO_OUT=$(ECO_SLICE_VARIANT)/6_1_fill.odb ECO_REPORTS=$(ECO_SLICE)/reports \
	    FASTROUTE_TCL=flow/common/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	    openroad -no_init -threads $(ECO_THREADS) -exit eco/aqm_slice_eco.tcl 2>&1 | tee $(ECO_SLICE)/eco.log && \
	  test -s $(ECO_SLICE_VARIANT)/6_1_fill.odb && \
	  cp $(SLICE_ECO)/6_1_fill.sdc $(ECO_SLICE_VARIANT)/6_1_fill.sdc && \
	  $(SLICE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-6_report && \
	  cp $(SLICE_RESULTS)/6_final.sdc $(ECO_SLICE_VARIANT)/6_final.sdc && \
	  $(SLICE_ORFS) FLOW_VARIANT=$(ECO_VARIANT) do-gds && \
	  cp $(ECO_SLICE_VARIANT)/6_final.odb $(ECO_SLICE_VARIANT)/6_final.gds $(ECO_SLICE_VARIANT)/6_final.v \
	    $(ECO_SLICE_VARIANT)/6_final.def $(ECO_SLICE_VARIANT)/6_final.spef $(ECO_SLICE_VARIANT)/6_final.sdc $(ECO_SLICE)/ && \
	  scripts/stage_stamp.sh write $(ECO_STAMPS)/slice $(ECO_SLICE_INPUTS); }

# Views of the slice after its ECO, on sign-off's extraction of it, one corner in each session
eco-slice-views: eco-slice eco-configs
	@scripts/stage_stamp.sh check $(ECO_STAMPS)/slice_views $(ECO_SLICE)/6_final.odb flow/aqm_slice/write_views.tcl constraints/aqm_slice.sdc \
	  && test -s $(ECO_SLICE)/views/aqm_slice_fast.lib || { \
	  $(SIGNOFF) run signoff/aqm_slice_eco.toml --only timing -j 8 --out build/signoff/aqm_slice_eco_views; \
	  test -s build/signoff/aqm_slice_eco_views/parasitics/typ_1p20V_25C.spef || exit 1; \
	  mkdir -p $(ECO_SLICE)/views; \
	  for corner in slow typ fast; do \
	    VIEW_DB=$(ECO_SLICE)/6_final.odb VIEW_SDC=constraints/aqm_slice.sdc VIEW_CORNER=$$corner VIEW_DIR=$(ECO_SLICE)/views \
	    VIEW_SPEF_DIR=build/signoff/aqm_slice_eco_views/parasitics openroad -no_init -threads 4 -exit flow/aqm_slice/write_views.tcl || exit 1; \
	  done; \
	  scripts/stage_stamp.sh write $(ECO_STAMPS)/slice_views $(ECO_SLICE)/6_final.odb flow/aqm_slice/write_views.tcl constraints/aqm_slice.sdc; }

# Block ECO on the block's signed-off database (after ECO round 3), with the slice's ECO views and GDS
ECO_TOP := $(ECO_WORK)/aqm_top
ECO_TOP_VARIANT := $(TOP_WORK)/results/ihp-sg13g2/aqm_top/$(ECO_VARIANT)
ECO_TOP_INPUTS := eco/aqm_top_eco.tcl eco/spares.tcl flow/aqm_top/fastroute.tcl $(TOP_ECO3)/6_final.odb
ECO_TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	TOP_SLICE_VIEWS=$(ECO_SLICE)/views SLICE_GDS=$(ECO_SLICE)/6_final.gds FLOW_VARIANT=$(ECO_VARIANT)

eco-top: eco-slice-views $(TOP_ECO3)/6_final.odb
	@scripts/stage_stamp.sh check $(ECO_STAMPS)/top $(ECO_TOP_INPUTS) $(ECO_SLICE)/views/aqm_slice.lef $(ECO_SLICE)/6_final.gds \
	  && test -s $(ECO_TOP)/6_final.gds || { \
	  cmp $(ECO_SLICE)/views/aqm_slice.lef $(TOP_SLICE_VIEWS)/aqm_slice.lef || { echo "eco-top: the slice abstract changed in the ECO"; exit 1; }; \
	  mkdir -p $(ECO_TOP_VARIANT) $(ECO_TOP)/reports && rm -f $(ECO_TOP_VARIANT)/6_1_fill.odb $(ECO_TOP)/6_final.* && \
	  ECO_START=$(TOP_ECO3)/6_final.odb ECO_OUT=$(ECO_TOP_VARIANT)/6_1_fill.odb ECO_REPORTS=$(ECO_TOP)/reports \
	    FASTROUTE_TCL=flow/aqm_top/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 \
	    openroad -no_init -threads $(ECO_THREADS) -exit eco/aqm_top_eco.tcl 2>&1 | tee $(ECO_TOP)/eco.log && \
	  test -s $(ECO_TOP_VARIANT)/6_1_fill.odb && \
	  cp $(TOP_ECO3)/6_1_fill.sdc $(ECO_TOP_VARIANT)/6_1_fill.sdc && \
	  $(ECO_TOP_ORFS) do-6_report && \
	  cp $(TOP_RESULTS)/6_final.sdc $(ECO_TOP_VARIANT)/6_final.sdc && \
	  $(ECO_TOP_ORFS) do-gds && \
	  cp $(ECO_TOP_VARIANT)/6_final.odb $(ECO_TOP_VARIANT)/6_final.gds $(ECO_TOP_VARIANT)/6_final.v \
	    $(ECO_TOP_VARIANT)/6_final.def $(ECO_TOP_VARIANT)/6_final.spef $(ECO_TOP_VARIANT)/6_final.sdc $(ECO_TOP)/ && \
	  scripts/stage_stamp.sh write $(ECO_STAMPS)/top $(ECO_TOP_INPUTS) $(ECO_SLICE)/views/aqm_slice.lef $(ECO_SLICE)/6_final.gds; }

# Whole sign-off of both ECO levels
eco-signoff-slice: eco-slice-views eco-configs
	$(SIGNOFF) run signoff/aqm_slice_eco.toml -j 8 --out build/signoff/aqm_slice_eco

eco-signoff-top: eco-top eco-configs
	$(SIGNOFF) run signoff/aqm_top_eco.toml -j 8 --out build/signoff/aqm_top_eco

# Pictures of both ECO levels
eco-images: eco-top
	IMAGE_DB=$(ECO_SLICE)/6_final.odb IMAGE_PNG=$(abspath runs/aqm_slice_eco_final.png) IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/layout_image.tcl
	ODB=$(ECO_TOP)/6_final.odb PNG=runs/aqm_top_eco_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -threads 4 flow/aqm_top/save_image.tcl

.PHONY: eco-src eco-base-src eco-configs eco-configs-update eco-slice-synth eco-top-synth eco-changed eco-slice eco-slice-views eco-top \
	eco-signoff-slice eco-signoff-top eco-images

# The listing must fail when the expected registers leave one out
eco-changed-bad: eco-slice-synth
	mkdir -p $(ECO_WORK)/bad
	grep -v seed_defer eco/aqm_slice.changed > $(ECO_WORK)/bad/aqm_slice.changed
	if python3 scripts/eco/changed_logic.py aqm_slice $(SLICE_RESULTS)/1_2_yosys.v $(ECO_SLICE_NETLIST) $(ECO_WORK)/bad/aqm_slice.changed; then \
	  echo "FAIL: the listing passed without u_cfg.seed_defer"; exit 1; \
	else \
	  echo "PASS: the listing caught the missing u_cfg.seed_defer"; \
	fi

.PHONY: eco-changed-bad

# The 1.2 tests on the 1.1 RTL: the runs that hold the directed cases of F1 and F2 must fail, and only they
ECO_BASE_RUNS := aqm_slice:test=inflight aqm_top:test=gains,seed=7
ECO_BASE_COPY ?= base

eco-tests-on-1.1: eco-src
	python3 scripts/eco/make_src.py --tests-only
	mkdir -p build/signoff
	@set -o pipefail; for entry in $(ECO_BASE_RUNS); do \
	  level=$${entry%%:*}; run=$${entry#*:}; log=build/signoff/eco_base_$$level.log; \
	  echo "eco-tests-on-1.1: $$level bench on the 1.1 RTL, expecting $$run alone to fail"; \
	  if $(SIGNOFF) run signoff/$${level}_eco.toml -D copy=$(ECO_BASE_COPY) --only design,bench --out build/signoff/eco_base_$$level > $$log 2>&1; then \
	    cat $$log; echo "FAIL: the $$level bench passed on the 1.1 RTL"; exit 1; \
	  fi; \
	  grep -E "^ +fail " $$log; \
	  failed=$$(grep -E "^ +fail run/" $$log | sed -E 's#^ +fail run/([^:]*):.*#\1#' | sed -E 's#,cases=[^,]*$$##'); \
	  if [ "$$failed" != "$$run" ] || grep -E "^ +(fail|error) " $$log | grep -vq "fail run/"; then \
	    echo "FAIL: on the 1.1 RTL the $$level bench failed in [$$failed], not in $$run alone"; exit 1; \
	  fi; \
	  echo "PASS: on the 1.1 RTL the $$level bench fails in $$run alone"; \
	done

# The same check on the patched RTL must fail, since every run passes there
eco-tests-on-1.1-bad: eco-src
	if $(MAKE) --no-print-directory eco-tests-on-1.1 ECO_BASE_COPY=src; then \
	  echo "FAIL: the check passed with the patched RTL in place of the 1.1 RTL"; exit 1; \
	else \
	  echo "PASS: the check rejected the patched RTL"; \
	fi

.PHONY: eco-tests-on-1.1 eco-tests-on-1.1-bad
