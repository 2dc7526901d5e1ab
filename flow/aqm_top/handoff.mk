# Block hand-off: the ECO database with its supply taps on the manufacturing grid

TOP_HANDOFF := $(TOP_WORK)/results/ihp-sg13g2/aqm_top/handoff
TOP_HANDOFF_INPUTS := flow/aqm_top/snap_taps.tcl flow/aqm_top/handoff.mk

# redone when its script changes in content
$(TOP_STAMPS)/handoff.digest: FORCE
	@scripts/stage_stamp.sh check $@ $(TOP_HANDOFF_INPUTS) || scripts/stage_stamp.sh write $@ $(TOP_HANDOFF_INPUTS)

top-handoff: $(TOP_HANDOFF)/6_final.odb

$(TOP_HANDOFF)/6_final.odb: $(TOP_ECO)/6_final.odb $(TOP_STAMPS)/handoff.digest
	mkdir -p $(TOP_HANDOFF) $(TOP_WORK)/reports/ihp-sg13g2/aqm_top/handoff
	rm -f $(TOP_HANDOFF)/6_1_fill.odb
	SNAP_DB=$(TOP_ECO)/6_final.odb SNAP_OUT=$(TOP_HANDOFF)/6_1_fill.odb openroad -no_init -threads 4 -exit flow/aqm_top/snap_taps.tcl
	test -s $(TOP_HANDOFF)/6_1_fill.odb
	cp $(TOP_ECO)/6_1_fill.sdc $(TOP_HANDOFF)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=handoff do-6_report
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_HANDOFF)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=handoff do-gds

.PHONY: top-handoff
