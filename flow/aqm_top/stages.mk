# aqm_top flow stages

TOP_CONFIG := $(abspath flow/aqm_top/config.mk)
TOP_WORK := $(abspath build/aqm_top)
TOP_RESULTS := $(TOP_WORK)/results/ihp-sg13g2/aqm_top/base
TOP_SLICE_VIEWS ?= build/aqm_slice/views
TOP_ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
	TOP_SLICE_VIEWS=$(TOP_SLICE_VIEWS)

# Inputs of each stage that ORFS does not track by content
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_RTL_FILES := $(shell sed -n '/^export VERILOG_FILES ?= /,/aqm_top.sv$$/p' flow/aqm_top/config.mk | tr -d '\\' | sed 's/export VERILOG_FILES ?= //')
TOP_SYNTH_INPUTS := $(TOP_RTL_FILES) flow/aqm_top/config.mk flow/aqm_top/aqm_top_flow.sdc constraints/aqm_top_core.sdc \
	$(addprefix $(TOP_SLICE_VIEWS)/,aqm_slice.lef aqm_slice_slow.lib aqm_slice_fast.lib)
TOP_FLOORPLAN_INPUTS := $(addprefix flow/aqm_top/,config.mk floorplan_targets.tcl outline.tcl place_slices.tcl slice_keepout.tcl pdn.tcl switched_supply.tcl supply_trunks.tcl fastroute.tcl) \
	flow/common/scan_replace.tcl flow/common/make_tracks.tcl
TOP_PLACE_INPUTS := $(addprefix flow/aqm_top/,config.mk pins.tcl pin_positions.tcl pre_global_place.tcl post_global_place.tcl isolation_nets.tcl slice_resets.tcl slice_reset_place.tcl slice_reset_chain.tcl clamp_place.tcl pre_resize.tcl) \
	flow/common/scan_stitch.tcl flow/common/connect_supplies.tcl flow/common/spares.tcl flow/common/spare_kinds.tcl
TOP_CTS_INPUTS := flow/aqm_top/config.mk flow/aqm_top/clock_trunk.tcl flow/aqm_top/clock_balance.tcl flow/aqm_top/post_cts.tcl flow/common/post_cts.tcl flow/aqm_top/aqm_top_flow.sdc constraints/aqm_top_core.sdc
TOP_ROUTE_INPUTS := flow/aqm_top/config.mk flow/aqm_top/antenna_diodes.tcl
TOP_FINISH_INPUTS := flow/aqm_top/config.mk $(SLICE_ECO)/6_final.gds

# clear a stage whose inputs changed in content; ORFS redoes the later stages by date
define top_stage
	@scripts/stage_stamp.sh check $(TOP_STAMPS)/$(1) $(2) || $(TOP_ORFS) clean_$(1)
	$(TOP_ORFS) $(3)
	@scripts/stage_stamp.sh write $(TOP_STAMPS)/$(1) $(2)
endef

# Slice abstract from the slice flow, built only when it is missing
$(addprefix $(TOP_SLICE_VIEWS)/,aqm_slice.lef aqm_slice_slow.lib aqm_slice_fast.lib) &:
	$(MAKE) slice-views

# Run each stage from the saved database of the one before it
top-synth: $(addprefix $(TOP_SLICE_VIEWS)/,aqm_slice.lef aqm_slice_slow.lib aqm_slice_fast.lib)
	$(call top_stage,synth,$(TOP_SYNTH_INPUTS),synth)

top-floorplan: top-synth
	$(call top_stage,floorplan,$(TOP_FLOORPLAN_INPUTS),floorplan)

top-place: top-floorplan
	$(call top_stage,place,$(TOP_PLACE_INPUTS),place)
	$(TOP_ORFS) run RUN_SCRIPT=$(abspath flow/aqm_top/report_place.tcl) RUN_LOG_NAME_STEM=3_report

top-cts: top-place
	$(call top_stage,cts,$(TOP_CTS_INPUTS),cts)

# Global route alone, to judge timing and overflow before detailed routing
top-grt: top-cts
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),$(TOP_RESULTS)/5_1_grt.odb)

top-route: top-grt
	$(call top_stage,route,$(TOP_ROUTE_INPUTS),route)

# Metal fill, final report, netlist, parasitics and GDS with the slice GDS merged
top-final: top-route
	$(call top_stage,finish,$(TOP_FINISH_INPUTS),finish)

# Layout picture of the placed top
top-place-image: top-place
	ODB=$(TOP_RESULTS)/3_place.odb PNG=runs/aqm_top_place.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -threads 4 flow/aqm_top/save_image.tcl

.PHONY: top-synth top-floorplan top-place top-place-image top-cts top-grt top-route top-final top-final-image

# Picture of the routed top
top-final-image: top-final
	ODB=$(TOP_RESULTS)/6_final.odb PNG=runs/aqm_top_final.png QT_QPA_PLATFORM=offscreen \
	  openroad -no_init -gui -threads 4 flow/aqm_top/save_image.tcl

# Check the placed top against its floorplan and scan targets
top-check: top-place
	CHECK_LEVEL=aqm_top CHECK_DB=$(TOP_RESULTS)/3_place.odb openroad -no_init -threads 4 -exit scripts/check_floorplan.tcl

.PHONY: top-check

# Timing and electrical ECO on the routed block, with the sign-off parasitics of the routed database
# Slow stages are sized up to a setup margin of 0.3 ns, as on the slice, because the resizer's repair
# times the nets that it changes without their wires. The ECO reads the kit's Liberty, whose revision
# times cells about 2% slower than the flow's copy that sign-off reads, and flat timing reads the kit's
# too: in Top route 3 that gap alone took a path inside the top from +0.079 ns to -0.083 ns.
TOP_ECO := $(TOP_WORK)/results/ihp-sg13g2/aqm_top/eco
TOP_ECO_SIGNOFF := build/signoff/aqm_top_eco_base
TOP_THREADS ?= 8

top-eco: $(TOP_ECO)/6_final.odb

# The ECO is redone when its script or settings change in content
TOP_ECO_INPUTS := flow/common/eco_timing.tcl flow/common/antenna_gates.tcl flow/aqm_top/stages.mk flow/aqm_top/aqm_top_flow.sdc constraints/aqm_top_core.sdc
$(TOP_STAMPS)/eco.digest: FORCE
	@scripts/stage_stamp.sh check $@ $(TOP_ECO_INPUTS) || scripts/stage_stamp.sh write $@ $(TOP_ECO_INPUTS)

$(TOP_ECO)/6_final.odb: $(TOP_RESULTS)/6_final.odb $(TOP_STAMPS)/eco.digest
	-$(SIGNOFF) run signoff/aqm_top.toml --only timing -D top_results=$(TOP_RESULTS) -D slice_views=$(TOP_SLICE_VIEWS) \
	  -j 8 --out $(TOP_ECO_SIGNOFF)
	test -s $(TOP_ECO_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -s $(TOP_ECO_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
	mkdir -p $(TOP_ECO) $(TOP_WORK)/reports/ihp-sg13g2/aqm_top/eco
	rm -f $(TOP_ECO)/6_1_fill.odb
	ECO_DB=$(TOP_RESULTS)/6_final.odb ECO_SDC=flow/aqm_top/aqm_top_flow.sdc ECO_DRV_FREE_PORTS=scan_mode ECO_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/aqm_slice_CORNER.lib \
	  ECO_SPEF_DIR=$(TOP_ECO_SIGNOFF)/parasitics ECO_OUT=$(TOP_ECO)/6_1_fill.odb ECO_REPORTS=$(TOP_WORK)/reports/ihp-sg13g2/aqm_top/eco \
	  FASTROUTE_TCL=flow/aqm_top/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 ECO_MODE=size ECO_SETUP_MARGIN=0.3 \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/common/eco_timing.tcl
	test -s $(TOP_ECO)/6_1_fill.odb
	cp $(TOP_RESULTS)/6_1_fill.sdc $(TOP_ECO)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-6_report
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco do-gds

.PHONY: top-eco
