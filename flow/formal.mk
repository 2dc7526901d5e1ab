# Formal proofs: no PI update reaches a slice before its broadcast registers

FORMAL_WORK := build/formal
FORMAL_RTL := rtl

formal-delivery:
	tests/formal/run.sh sweep $(FORMAL_RTL) $(FORMAL_WORK)/rtl
	tests/formal/run.sh delivery $(FORMAL_RTL) $(FORMAL_WORK)/rtl

# Each proof must give a counterexample on a copy with its guard removed:
# the sequencer without the ready gate, and a sweep that ends one cycle early.
# The update counterexample is 75 steps deep, past the induction depth, so
# it is searched by BMC.
formal-delivery-bad:
	rm -rf $(FORMAL_WORK)/bad
	mkdir -p $(FORMAL_WORK)/bad/rtl
	cp $(FORMAL_RTL)/*.sv $(FORMAL_WORK)/bad/rtl/
	sed -i "s/^  assign slice_live = slice_ready & ~slice_held;/  assign slice_live = 4'b1111;/" $(FORMAL_WORK)/bad/rtl/aqm_top.sv
	grep -q "assign slice_live = 4'b1111;" $(FORMAL_WORK)/bad/rtl/aqm_top.sv
	sed -i "s/^      if (sweep_index == '1) begin/      if (sweep_index == 9'd510) begin/" $(FORMAL_WORK)/bad/rtl/aqm_slice_cfg.sv
	grep -q "sweep_index == 9'd510" $(FORMAL_WORK)/bad/rtl/aqm_slice_cfg.sv
	tests/formal/run.sh sweep $(FORMAL_WORK)/bad/rtl $(FORMAL_WORK)/bad --expect-fail
	FORMAL_MODE=bmc FORMAL_DEPTH=100 tests/formal/run.sh delivery $(FORMAL_WORK)/bad/rtl $(FORMAL_WORK)/bad --expect-fail

.PHONY: formal-delivery formal-delivery-bad
