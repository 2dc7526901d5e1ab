# Own checks beside sign-off: flat timing, clock insertion, IR sum

# Top database to judge: final (the hand-off database), or cts or place before routing
TOP_STAGE ?= final

# Sign-off runs whose IR logs are added
SLICE_IR_RUN ?= $(OWN_SLICE_RUN)
TOP_IR_RUN ?= $(OWN_TOP_RUN)
IR_CASES := tests/cases/ir_sum
IR_WORK = $(OWN_WORK)/ir_sum

# Sign-off runs whose netlists and parasitics flat timing reads, each of which must have read its database
FLAT_SLICE_RUN ?= $(OWN_SLICE_RUN)
FLAT_TOP_RUN ?= $(OWN_TOP_RUN)
FLAT_TIMING = FLAT_SLICE_DB=$(OWN_SLICE_FINAL).odb FLAT_TOP_DB=$(OWN_TOP_FINAL).odb tests/timing/run_flat.sh $(TOP_STAGE)

# setup and hold of the linked block in every mode, at the slow and fast corners
flat-timing:
	FLAT_SLICE_RUN=$(FLAT_SLICE_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_WORK=$(OWN_WORK)/flat_timing $(FLAT_TIMING)

# The slice named with a run that read another database must fail before any timing
FLAT_BAD_RUN ?= $(FLAT_TOP_RUN)

flat-timing-run-bad:
	mkdir -p $(OWN_WORK)
	status=0; FLAT_SLICE_RUN=$(FLAT_BAD_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_WORK=$(OWN_WORK)/flat_timing_bad $(FLAT_TIMING) \
	  > $(OWN_WORK)/flat_run_bad.log 2>&1 || status=$$?; \
	cat $(OWN_WORK)/flat_run_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^flat: $(FLAT_BAD_RUN) cannot stand for $(OWN_SLICE_FINAL).odb" $(OWN_WORK)/flat_run_bad.log \
	    && ! grep -q "^flat: running" $(OWN_WORK)/flat_run_bad.log; then \
	  echo "PASS: flat timing refused $(FLAT_BAD_RUN) for the slice"; \
	else \
	  echo "FAIL: flat timing did not refuse $(FLAT_BAD_RUN) for the slice"; exit 1; \
	fi

# With the clear and preset arcs left off, no reset assertion path reaches a memory and the check must fail
flat-reset-arcs-bad:
	mkdir -p $(OWN_WORK)
	status=0; FLAT_RESET_ARCS=off FLAT_MODES=func FLAT_CORNERS=slow FLAT_LIBS=platform \
	  FLAT_SLICE_RUN=$(FLAT_SLICE_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_WORK=$(OWN_WORK)/flat_reset_bad $(FLAT_TIMING) \
	  > $(OWN_WORK)/flat_reset_bad.log 2>&1 || status=$$?; \
	cat $(OWN_WORK)/flat_reset_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^flat: func slow platform: no path from the core reset through a slice clear pin with the slice reset gates free" $(OWN_WORK)/flat_reset_bad.log; then \
	  echo "PASS: flat timing found no reset assertion path into the slices with the clear arcs off"; \
	else \
	  echo "FAIL: flat timing did not miss the reset assertion paths with the clear arcs off"; exit 1; \
	fi

# With the slice reset gates left free, the core reset passes the slices' clear pins and the check must fail
flat-reset-gate-bad:
	mkdir -p $(OWN_WORK)
	status=0; FLAT_RESET_GATE=off FLAT_MODES=func FLAT_CORNERS=slow FLAT_LIBS=platform \
	  FLAT_SLICE_RUN=$(FLAT_SLICE_RUN) FLAT_TOP_RUN=$(FLAT_TOP_RUN) FLAT_WORK=$(OWN_WORK)/flat_gate_bad $(FLAT_TIMING) \
	  > $(OWN_WORK)/flat_gate_bad.log 2>&1 || status=$$?; \
	cat $(OWN_WORK)/flat_gate_bad.log; \
	if [ $$status -ne 0 ] && grep -q "^flat: func slow platform: the core reset reaches through a slice clear pin to .* while the slice reset gate is high" $(OWN_WORK)/flat_gate_bad.log; then \
	  echo "PASS: flat timing found the core reset at the slices' clear pins with the reset gates free"; \
	else \
	  echo "FAIL: flat timing did not find the core reset at the slices' clear pins with the reset gates free"; exit 1; \
	fi

# Databases, views and named runs of the clock checks
CLOCK_CHECK = CLOCK_SLICE_DB=$(OWN_SLICE_FINAL).odb CLOCK_SLICE_VIEWS=$(OWN_SLICE_VIEWS) \
	CLOCK_SLICE_RUN=$(OWN_SLICE_RUN) CLOCK_TOP_RUN=$(OWN_TOP_RUN) \
	$(if $(filter final,$(TOP_STAGE)),CLOCK_TOP_DB=$(OWN_TOP_FINAL).odb)

# clock insertion and skew of the slice and the top at both corners, and the length of their leaf nets
clock-tree:
	$(CLOCK_CHECK) CLOCK_WORK=$(OWN_WORK)/clock_tree tests/timing/run_clock_tree.sh $(TOP_STAGE)

# The length check must reject a copy of the top with one register moved 600 um from its leaf driver
clock-tree-bad:
	$(CLOCK_CHECK) CLOCK_BAD_WORK=$(OWN_WORK)/clock_tree_bad tests/timing/clock_tree_bad.sh $(TOP_STAGE)

# both levels' worst IR drop added for each rail, against 1.6% at the workload's power
ir-sum:
	tests/power/ir_sum.py --slice $(SLICE_IR_RUN) --top $(TOP_IR_RUN)

# The script must pass the case within the limit and reject each bad case for its own reason
ir-sum-bad:
	tests/power/ir_sum.py --slice $(IR_CASES)/within/aqm_slice --top $(IR_CASES)/within/aqm_top
	@mkdir -p $(IR_WORK); for case in over:"is over 1.6%" missing_rail:"no log for rail VDD_SW" unparsed:"unparsed line" no_power:"carries no power"; do \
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

.PHONY: flat-timing flat-timing-run-bad flat-reset-arcs-bad flat-reset-gate-bad clock-tree clock-tree-bad ir-sum ir-sum-bad ir-cases
