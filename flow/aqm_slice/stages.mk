# aqm_slice flow stages

SLICE_CONFIG := $(abspath flow/aqm_slice/config.mk)
SLICE_WORK := $(abspath build/aqm_slice)
SLICE_RESULTS := $(SLICE_WORK)/results/ihp-sg13g2/aqm_slice/base
SLICE_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(SLICE_CONFIG) WORK_HOME=$(SLICE_WORK)
SLICE_THREADS ?= 8
SLICE_CHECK = openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

# Inputs of each stage that ORFS does not track by content
SLICE_RTL_FILES := $(shell sed -n '/^SLICE_RTL = /,/aqm_slice.sv$$/p' flow/aqm_slice/config.mk | tr -d '\\' | sed 's/SLICE_RTL = //')
SLICE_SYNTH_INPUTS := $(addprefix rtl/,$(SLICE_RTL_FILES)) flow/aqm_slice/config.mk flow/aqm_slice/aqm_slice_flow.sdc constraints/aqm_slice.sdc
SLICE_FLOORPLAN_INPUTS := flow/aqm_slice/config.mk flow/aqm_slice/macro_place.tcl flow/aqm_slice/pdn.tcl \
	flow/common/scan_replace.tcl flow/common/make_tracks.tcl flow/common/fastroute.tcl
SLICE_PLACE_INPUTS := flow/aqm_slice/config.mk flow/aqm_slice/pin_place.tcl flow/aqm_top/pin_positions.tcl flow/aqm_slice/capture_place.tcl \
	flow/common/scan_stitch.tcl flow/common/place_repair.tcl flow/common/connect_supplies.tcl \
	flow/common/spares.tcl flow/common/spare_kinds.tcl
SLICE_CTS_INPUTS := flow/aqm_slice/config.mk flow/common/post_cts.tcl constraints/aqm_slice.sdc
SLICE_ROUTE_INPUTS := flow/aqm_slice/config.mk flow/aqm_slice/antenna_diodes.tcl
SLICE_FINISH_INPUTS := flow/aqm_slice/config.mk
SLICE_VIEWS := $(SLICE_WORK)/views
SLICE_ECO_FIRST := $(SLICE_WORK)/results/ihp-sg13g2/aqm_slice/eco
SLICE_ECO := $(SLICE_WORK)/results/ihp-sg13g2/aqm_slice/eco2
SLICE_STAMPS := $(SLICE_WORK)/stamps

# clear a stage whose inputs changed in content; ORFS redoes the later stages by date
define slice_stage
	@scripts/stage_stamp.sh check $(SLICE_STAMPS)/$(1) $(2) || $(SLICE_ORFS) clean_$(1)
	$(SLICE_ORFS) $(3)
	@scripts/stage_stamp.sh write $(SLICE_STAMPS)/$(1) $(2)
endef

# Run each stage from the saved database of the one before it
slice-synth:
	$(call slice_stage,synth,$(SLICE_SYNTH_INPUTS),synth)

slice-floorplan: slice-synth
	$(call slice_stage,floorplan,$(SLICE_FLOORPLAN_INPUTS),floorplan)

slice-gpl-db: slice-floorplan
	$(call slice_stage,place,$(SLICE_PLACE_INPUTS),$(SLICE_RESULTS)/3_3_place_gp.odb)

slice-gpl: slice-gpl-db
	CHECK_STAGE=global CHECK_LEVEL=aqm_slice CHECK_DB=$(SLICE_RESULTS)/3_3_place_gp.odb $(SLICE_CHECK)

slice-place: slice-floorplan
	$(call slice_stage,place,$(SLICE_PLACE_INPUTS),place)
	CHECK_LEVEL=aqm_slice CHECK_DB=$(SLICE_RESULTS)/3_place.odb $(SLICE_CHECK)

slice-cts: slice-place
	$(call slice_stage,cts,$(SLICE_CTS_INPUTS),cts)

# Global route alone, to judge timing and overflow before detailed routing
slice-grt: slice-cts
	$(call slice_stage,route,$(SLICE_ROUTE_INPUTS),$(SLICE_RESULTS)/5_1_grt.odb)

slice-route: slice-grt
	$(call slice_stage,route,$(SLICE_ROUTE_INPUTS),route)

# Metal fill, final report, netlist, parasitics and GDS
slice-final: slice-route
	$(call slice_stage,finish,$(SLICE_FINISH_INPUTS),finish)

# Later targets read the finished database and never call finish again,
# because ORFS merges the GDS anew on every call and a reader can catch it half written
$(SLICE_RESULTS)/6_final.odb:
	$(MAKE) slice-final

# Timing ECO on the routed slice with the sign-off parasitics of the run
# before it: round 1 starts from the routed database, round 2 from round 1.
# Each round sizes up the slow stages of the paths within 0.3 ns of setup on the
# extraction and repairs hold. Repair with new buffers lost slack in both rounds
# of Slice route 4, because the resizer times the nets that it adds without wires.
# The rounds are redone when their scripts or settings change in content.
SLICE_ECO_INPUTS := flow/common/eco_timing.tcl flow/common/antenna_gates.tcl flow/aqm_slice/stages.mk flow/aqm_slice/aqm_slice_flow.sdc \
	constraints/aqm_slice.sdc
$(SLICE_STAMPS)/eco.digest: FORCE
	@scripts/stage_stamp.sh check $@ $(SLICE_ECO_INPUTS) || scripts/stage_stamp.sh write $@ $(SLICE_ECO_INPUTS)

define slice_eco_round
	mkdir -p $(1) $(SLICE_WORK)/reports/ihp-sg13g2/aqm_slice/$(notdir $(1))
	rm -f $(1)/6_1_fill.odb
	ECO_DB=$(2) ECO_SDC=flow/aqm_slice/aqm_slice_flow.sdc SLICE_FUNC_SDC=constraints/aqm_slice.sdc \
	  ECO_MODE=size ECO_SETUP_MARGIN=0.3 ECO_SPEF_DIR=$(3) ECO_OUT=$(1)/6_1_fill.odb ECO_REPORTS=$(SLICE_WORK)/reports/ihp-sg13g2/aqm_slice/$(notdir $(1)) \
	  FASTROUTE_TCL=flow/common/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=Metal5 \
	  openroad -no_init -threads $(SLICE_THREADS) -exit flow/common/eco_timing.tcl
	test -s $(1)/6_1_fill.odb
	cp $(SLICE_RESULTS)/6_1_fill.sdc $(1)/6_1_fill.sdc
	$(SLICE_ORFS) FLOW_VARIANT=$(notdir $(1)) do-6_report
	cp $(SLICE_RESULTS)/6_final.sdc $(1)/6_final.sdc
	$(SLICE_ORFS) FLOW_VARIANT=$(notdir $(1)) do-gds
endef

slice-eco: $(SLICE_ECO)/6_final.odb

# Sign-off timing of a database, for the parasitics that the next ECO round reads;
# its slack may still fail, so only the parasitics decide
define slice_eco_timing
	-$(SIGNOFF) run signoff/aqm_slice.toml --only timing -D database=$(1) -j 8 --out build/signoff/aqm_slice_eco_$(1)
	test -s build/signoff/aqm_slice_eco_$(1)/parasitics/slow_1p08V_125C.spef
	test -s build/signoff/aqm_slice_eco_$(1)/parasitics/fast_1p32V_m40C.spef
endef

$(SLICE_ECO_FIRST)/6_final.odb: $(SLICE_RESULTS)/6_final.odb $(SLICE_STAMPS)/eco.digest
	$(call slice_eco_timing,base)
	$(call slice_eco_round,$(SLICE_ECO_FIRST),$(SLICE_RESULTS)/6_final.odb,build/signoff/aqm_slice_eco_base/parasitics)

# Round 2 runs only when round 1 still misses sign-off timing, because a round on a
# database that meets it repairs against the flow's two-corner view and can lose slack
$(SLICE_ECO)/6_final.odb: $(SLICE_ECO_FIRST)/6_final.odb
	if $(SIGNOFF) run signoff/aqm_slice.toml --only timing -D database=eco -j 8 --out build/signoff/aqm_slice_eco_eco; then \
	  echo "ECO round 1 meets sign-off timing, so round 2 keeps it"; \
	  mkdir -p $(SLICE_ECO) && cp $(SLICE_ECO_FIRST)/6_final.* $(SLICE_ECO_FIRST)/6_1_fill.* $(SLICE_ECO)/; \
	else \
	  test -s build/signoff/aqm_slice_eco_eco/parasitics/slow_1p08V_125C.spef || exit 1; \
	  $(MAKE) --no-print-directory slice-eco-round2; \
	fi

slice-eco-round2:
	$(call slice_eco_round,$(SLICE_ECO),$(SLICE_ECO_FIRST)/6_final.odb,build/signoff/aqm_slice_eco_eco/parasitics)

# Abstract and timing views of the ECO database for the top, one corner in each session.
# They are timed on sign-off's extraction of that database: the run that the ECO rounds
# made of it, or else a sign-off timing run of its own.
slice-views: $(SLICE_ECO)/6_final.odb
	mkdir -p $(SLICE_VIEWS)
	run=$$(tests/timing/signoff_parasitics.py $(SLICE_ECO)/6_final.odb typ_1p20V_25C) || { \
	  $(SIGNOFF) run signoff/aqm_slice.toml --only timing -D database=$(notdir $(SLICE_ECO)) -j 8 --out build/signoff/aqm_slice_views; \
	  run=build/signoff/aqm_slice_views; }; \
	echo "slice-views: parasitics of $$run"; \
	for corner in slow typ fast; do \
	  VIEW_DB=$(SLICE_ECO)/6_final.odb VIEW_SDC=constraints/aqm_slice.sdc VIEW_CORNER=$$corner VIEW_DIR=$(SLICE_VIEWS) \
	  VIEW_SPEF_DIR=$$run/parasitics openroad -no_init -threads 4 -exit flow/aqm_slice/write_views.tcl || exit 1; \
	done

# Slack, clock arrival, area and utilization of the routed slice at each corner
slice-figures: $(SLICE_ECO)/6_final.odb
	set -o pipefail; for corner in slow fast; do \
	  FIGURE_DB=$(SLICE_ECO)/6_final.odb FIGURE_CORNER=$$corner \
	    openroad -no_init -threads 4 -exit flow/aqm_slice/report_figures.tcl | tee $(SLICE_WORK)/figures_$$corner.log || exit 1; \
	done

# Picture of the routed slice
slice-image-final: $(SLICE_ECO)/6_final.odb
	IMAGE_DB=$(SLICE_ECO)/6_final.odb IMAGE_PNG=$(abspath runs/aqm_slice_final.png) IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/layout_image.tcl

# Whole sign-off of the routed slice
slice-signoff: slice-views
	signoff run signoff/aqm_slice.toml -j 8 --out build/signoff/aqm_slice

# Check the placed slice against its floorplan and scan targets
slice-check: slice-place
	CHECK_LEVEL=aqm_slice CHECK_DB=$(SLICE_RESULTS)/3_place.odb $(SLICE_CHECK)

# Build a slice with one macro flipped and expect the check to reject it
slice-check-bad: slice-place
	mkdir -p $(SLICE_WORK)/bad
	GOOD_DB=$(SLICE_RESULTS)/3_place.odb BAD_DB=$(SLICE_WORK)/bad/flipped_macro.odb \
	  openroad -no_init -exit tests/flip_macro.tcl
	if CHECK_LEVEL=aqm_slice CHECK_DB=$(SLICE_WORK)/bad/flipped_macro.odb $(SLICE_CHECK); then \
	  echo "FAIL: the floorplan check passed a flipped macro"; exit 1; \
	else \
	  echo "PASS: the floorplan check rejected the flipped macro"; \
	fi

# The same check at global placement, for CI
slice-check-bad-gpl: slice-gpl-db
	mkdir -p $(SLICE_WORK)/bad
	GOOD_DB=$(SLICE_RESULTS)/3_3_place_gp.odb BAD_DB=$(SLICE_WORK)/bad/flipped_macro_gpl.odb \
	  openroad -no_init -exit tests/flip_macro.tcl
	CHECK_STAGE=global CHECK_LEVEL=aqm_slice CHECK_DB=$(SLICE_WORK)/bad/flipped_macro_gpl.odb $(SLICE_CHECK) \
	  > $(SLICE_WORK)/bad/check_gpl.log 2>&1; status=$$?; cat $(SLICE_WORK)/bad/check_gpl.log; \
	if [ $$status -ne 0 ] && grep -q "MISS .*orientation" $(SLICE_WORK)/bad/check_gpl.log; then \
	  echo "PASS: the floorplan check rejected the flipped macro"; \
	else \
	  echo "FAIL: the floorplan check did not report the flipped macro"; exit 1; \
	fi

slice-early-gpl: slice-gpl-db
	signoff run signoff/aqm_slice.toml --early $(SLICE_RESULTS)/3_3_place_gp.odb --out build/signoff/early_slice_gpl

# Picture of the placed slice
slice-image: slice-place
	IMAGE_DB=$(SLICE_RESULTS)/3_place.odb IMAGE_PNG=$(abspath runs/aqm_slice_place.png) IMAGE_WIDTH=700 \
	  QT_QPA_PLATFORM=offscreen openroad -no_init -exit flow/common/layout_image.tcl

# Constraints and taps before routing
slice-early: slice-place
	signoff run signoff/aqm_slice.toml --early $(SLICE_RESULTS)/3_place.odb --out build/signoff_early_slice

.PHONY: slice-eco-round2 slice-gpl-db slice-check-bad-gpl slice-early-gpl slice-synth slice-floorplan slice-gpl slice-place slice-cts slice-check slice-check-bad slice-image slice-early \
	slice-grt slice-route slice-final slice-eco slice-views slice-figures slice-image-final slice-signoff

# Supply feed points of the slice sign-off, from the block floorplan
slice-supply-points: $(SLICE_ECO)/6_final.odb top-floorplan
	SUPPLY_TOP_DB=$(TOP_RESULTS)/2_floorplan.odb SUPPLY_DB=$(SLICE_ECO)/6_final.odb \
	  openroad -no_init -exit flow/aqm_slice/supply_points.tcl
