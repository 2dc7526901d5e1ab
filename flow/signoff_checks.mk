# Own checks beside sign-off: flat timing, clock insertion, IR sum

# Top database to judge: final (the hand-off database), or cts or place before routing
TOP_STAGE ?= final

# Sign-off runs whose IR logs are added
SLICE_IR_RUN ?= build/signoff/aqm_slice
TOP_IR_RUN ?= build/signoff/aqm_top
IR_CASES := tests/cases/ir_sum
IR_WORK := build/own_checks/ir_sum

# setup and hold of the linked block in every mode, at the slow and fast corners
flat-timing:
	tests/timing/run_flat.sh $(TOP_STAGE)

# clock insertion and skew of the slice and the top at both corners, and the length of their leaf nets
clock-tree:
	tests/timing/run_clock_tree.sh $(TOP_STAGE)

# The length check must reject a copy of the top with one register moved 600 um from its leaf driver
clock-tree-bad:
	tests/timing/clock_tree_bad.sh $(TOP_STAGE)

# both levels' worst IR drop added for each rail, against 1.6% at the workload's power
ir-sum:
	tests/power/ir_sum.py --slice $(SLICE_IR_RUN) --top $(TOP_IR_RUN)

# The script must pass the case within the limit and reject each bad case for its own reason
ir-sum-bad:
	tests/power/ir_sum.py --slice $(IR_CASES)/within/aqm_slice --top $(IR_CASES)/within/aqm_top
	@mkdir -p $(IR_WORK); for case in over:"is over 1.6%" missing_rail:"no log for rail VDD_SW" unparsed:"unparsed line"; do \
	  name=$${case%%:*}; reason=$${case#*:}; \
	  echo "ir-sum-bad: case $$name"; \
	  if tests/power/ir_sum.py --slice $(IR_CASES)/$$name/aqm_slice --top $(IR_CASES)/$$name/aqm_top \
	      > $(IR_WORK)/$$name.log 2>&1; then \
	    cat $(IR_WORK)/$$name.log; echo "FAIL: ir_sum passed the $$name case"; exit 1; \
	  fi; \
	  cat $(IR_WORK)/$$name.log; \
	  if ! grep -q "$$reason" $(IR_WORK)/$$name.log; then \
	    echo "FAIL: ir_sum rejected the $$name case without '$$reason'"; exit 1; \
	  fi; \
	  echo "PASS: ir_sum rejected the $$name case"; \
	done

# regenerate the IR cases
ir-cases:
	python3 tests/power/make_ir_cases.py

.PHONY: flat-timing clock-tree clock-tree-bad ir-sum ir-sum-bad ir-cases
