# Block ECO round 3: hold on the sign-off extraction of round 2 (eco_timing.tcl, ECO_MODE hold)

# Round 2 hangs a register behind a new leaf buffer on a clock net and routes that net again.
# In the closing run the net clknet_6_57_0_clk_regs, which runs 950 um from its buffer to its
# leaves, came back with 1,658 ohm in place of 900 ohm, and the 24 registers behind it were
# clocked 123 ps later at the fast corner: hold from desc2_data[46] fell from +0.159 to +0.036 ns
# in the block's timing and to -0.022 ns in flat timing. This round repairs hold on the
# extraction of the database that it changes.
# The margin of 0.1 ns covers what the block's own timing does not see: flat timing counts
# the port budgets from the mean arrival over every register, the slices' included, which
# came 35 ps earlier at the fast corner, and it reads the kit's cell Liberty, where this round,
# like sign-off, reads the platform's copy (revision 0.1.3), which clocked the same register
# 22 ps earlier.
TOP_ECO3 := $(TOP_WORK)/results/ihp-sg13g2/aqm_top/eco3
TOP_ECO3_SIGNOFF := build/signoff/aqm_top_eco_eco2
TOP_ECO3_INPUTS := flow/common/eco_timing.tcl flow/common/antenna_gates.tcl flow/aqm_top/eco3.mk flow/aqm_top/aqm_top_flow.sdc constraints/aqm_top_core.sdc

# redone when its script or settings change in content
$(TOP_STAMPS)/eco3.digest: FORCE
	@scripts/stage_stamp.sh check $@ $(TOP_ECO3_INPUTS) || scripts/stage_stamp.sh write $@ $(TOP_ECO3_INPUTS)

top-eco3: $(TOP_ECO3)/6_final.odb

$(TOP_ECO3)/6_final.odb: $(TOP_ECO2)/6_final.odb $(TOP_STAMPS)/eco3.digest
	-$(SIGNOFF) run signoff/aqm_top.toml --only timing -D top_results=$(TOP_ECO2) -D slice_views=$(TOP_SLICE_VIEWS) \
	  -j 8 --out $(TOP_ECO3_SIGNOFF)
	test -s $(TOP_ECO3_SIGNOFF)/parasitics/slow_1p08V_125C.spef
	test -s $(TOP_ECO3_SIGNOFF)/parasitics/fast_1p32V_m40C.spef
	mkdir -p $(TOP_ECO3) $(TOP_WORK)/reports/ihp-sg13g2/aqm_top/eco3
	rm -f $(TOP_ECO3)/6_1_fill.odb
	ECO_DB=$(TOP_ECO2)/6_final.odb ECO_SDC=flow/aqm_top/aqm_top_flow.sdc ECO_DRV_FREE_PORTS=scan_mode ECO_BLOCK_LIBS=$(TOP_SLICE_VIEWS)/aqm_slice_CORNER.lib \
	  ECO_SPEF_DIR=$(TOP_ECO3_SIGNOFF)/parasitics ECO_OUT=$(TOP_ECO3)/6_1_fill.odb ECO_REPORTS=$(TOP_WORK)/reports/ihp-sg13g2/aqm_top/eco3 \
	  FASTROUTE_TCL=flow/aqm_top/fastroute.tcl MIN_ROUTING_LAYER=Metal2 MAX_ROUTING_LAYER=TopMetal1 ECO_MODE=hold ECO_HOLD_MARGIN=0.1 \
	  openroad -no_init -threads $(TOP_THREADS) -exit flow/common/eco_timing.tcl
	test -s $(TOP_ECO3)/6_1_fill.odb
	cp $(TOP_ECO2)/6_1_fill.sdc $(TOP_ECO3)/6_1_fill.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco3 do-6_report
	cp $(TOP_RESULTS)/6_final.sdc $(TOP_ECO3)/6_final.sdc
	$(TOP_ORFS) FLOW_VARIANT=eco3 do-gds

.PHONY: top-eco3
