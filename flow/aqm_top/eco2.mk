# Block ECO round 2: what the sign-off timing of round 1 still finds (post_eco.tcl)

TOP_ECO2 := $(TOP_WORK)/results/ihp-sg13g2/aqm_top/eco2
TOP_ECO2_SIGNOFF := build/signoff/aqm_top_eco_eco
TOP_ECO2_INPUTS := flow/aqm_top/post_eco.tcl flow/aqm_top/eco2.mk
TOP_POST_ECO = POST_ECO_DB=$(TOP_ECO)/6_final.odb POST_ECO_OUT=$(TOP_ECO2)/6_1_fill.odb \
	POST_ECO_REPORTS=$(TOP_WORK)/reports/ihp-sg13g2/aqm_top/eco2 POST_ECO_SPEF_DIR=$(TOP_ECO2_SIGNOFF)/parasitics \
	POST_ECO_SDC=constraints/aqm_top_func.sdc POST_ECO_CLOCK_SLEW_PS=150 POST_ECO_SETUP_MARGIN=0.3 POST_ECO_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/aqm_slice_CORNER.lib \
	FASTROUTE_TCL=flow/aqm_top/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1

# redone when its script changes in content
$(TOP_STAMPS)/eco2.digest: FORCE
	@scripts/stage_stamp.sh check $@ $(TOP_ECO2_INPUTS) || scripts/stage_stamp.sh write $@ $(TOP_ECO2_INPUTS)

top-eco2: $(TOP_ECO2)/6_final.odb

$(TOP_ECO2)/6_final.odb: $(TOP_ECO)/6_final.odb $(TOP_STAMPS)/eco2.digest
	-$(SIGNOFF) run signoff/aqm_top.toml --only timing -D top_results=$(TOP_ECO) -D slice_views=$(TOP_SLICE_VIEWS) \
	  -j 8 --out $(TOP_ECO2_SIGNOFF)
	test -s $(TOP_ECO2_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -s $(TOP_ECO2_SIGNOFF)/parasitics/typ_1p20V_25C.spef
	mkdir -p $(TOP_ECO2) $(TOP_WORK)/reports/ihp-sg13g2/aqm_top/eco2
	rm -f $(TOP_ECO2)/6_1_fill.odb
	POST_ECO_STEP=find $(TOP_POST_ECO) openroad -no_init -threads 4 -exit flow/aqm_top/post_eco.tcl
	POST_ECO_STEP=apply $(TOP_POST_ECO) openroad -no_init -threads $(TOP_THREADS) -exit flow/aqm_top/post_eco.tcl
	test -s $(TOP_ECO2)/6_1_fill.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_ECO2)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco2 do-6_report
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO2)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco2 do-gds

.PHONY: top-eco2
