# Block hand-off: the ECO database with no buffer between a switched slice and its
# clamps (isolation_eco.tcl), and with its supply taps on the manufacturing grid

TOP_HANDOFF := $(TOP_WORK)/results/ihp-sg13g2/aqm_top/handoff
TOP_HANDOFF_INPUTS := flow/aqm_top/isolation_eco.tcl flow/common/antenna_gates.tcl flow/aqm_top/snap_taps.tcl flow/aqm_top/handoff.mk

# redone when its script changes in content
$(TOP_STAMPS)/handoff.digest: FORCE
	@scripts/stage_stamp.sh check $@ $(TOP_HANDOFF_INPUTS) || scripts/stage_stamp.sh write $@ $(TOP_HANDOFF_INPUTS)

top-handoff: $(TOP_HANDOFF)/6_final.odb

$(TOP_HANDOFF)/6_final.odb: $(TOP_ECO)/6_final.odb $(TOP_STAMPS)/handoff.digest
	mkdir -p $(TOP_HANDOFF) $(TOP_WORK)/reports/ihp-sg13g2/aqm_top/handoff
	rm -f $(TOP_HANDOFF)/6_1_fill.odb
	rm -f $(TOP_HANDOFF)/isolation.odb
	ISO_DB=$(TOP_ECO)/6_final.odb ISO_OUT=$(TOP_HANDOFF)/isolation.odb ISO_REPORTS=$(TOP_WORK)/reports/ihp-sg13g2/aqm_top/handoff \
	  ISO_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/aqm_slice_CORNER.lib FASTROUTE_TCL=flow/aqm_top/fastroute.tcl \
	  MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 openroad -no_init -threads $(TOP_THREADS) -exit flow/aqm_top/isolation_eco.tcl
	test -s $(TOP_HANDOFF)/isolation.odb
	SNAP_DB=$(TOP_HANDOFF)/isolation.odb SNAP_OUT=$(TOP_HANDOFF)/6_1_fill.odb openroad -no_init -threads 4 -exit flow/aqm_top/snap_taps.tcl
	test -s $(TOP_HANDOFF)/6_1_fill.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_HANDOFF)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=handoff do-6_report
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_HANDOFF)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=handoff do-gds

.PHONY: top-handoff
