# Own checks: power intent, four-state simulation, scan shift

# Final databases (stems of .odb, .v and .gds), slice views and sign-off runs that the own checks read,
# and their work folders. They name the release 1.1 build, and the ECO checks set them again.
OWN_SLICE_FINAL ?= build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final
OWN_TOP_FINAL ?= build/aqm_top/results/ihp-sg13g2/aqm_top/eco3/6_final
OWN_SLICE_VIEWS ?= build/aqm_slice/views
OWN_SLICE_RUN ?= build/signoff/aqm_slice
OWN_TOP_RUN ?= build/signoff/aqm_top
OWN_WORK ?= build/own_checks
CHECKS_WORK ?= build/checks

# Top netlist of the netlist runs: final (the hand-off database), or cts or place before routing
TOP_STAGE ?= final

# four-state simulation of the RTL with slices 2 and 3 unknown
fourstate:
	FOURSTATE_WORK=$(CHECKS_WORK)/fourstate tests/fourstate/run.sh

# The same run with ISO_EN cleared must fail
fourstate-bad:
	if FOURSTATE_WORK=$(CHECKS_WORK)/fourstate tests/fourstate/run.sh +release_clamp; then \
	  echo "FAIL: the four-state simulation passed with the clamps open"; exit 1; \
	else \
	  echo "PASS: the four-state simulation caught the open clamps"; \
	fi

# The same run on the final block and slice netlists
fourstate-netlist:
	TOP_STAGE=$(TOP_STAGE) TOP_NETLIST=$(OWN_TOP_FINAL).v SLICE_NETLIST=$(OWN_SLICE_FINAL).v \
	  FOURSTATE_WORK=$(CHECKS_WORK)/fourstate tests/fourstate/run.sh --netlist

.PHONY: fourstate fourstate-bad fourstate-netlist

# Netlists and work folder of the scan runs
SCAN = SCAN_SLICE_NETLIST=$(OWN_SLICE_FINAL).v SCAN_TOP_NETLIST=$(OWN_TOP_FINAL).v SCAN_WORK=$(OWN_WORK)/scan tests/scan/run.sh

# scan shift through the final slice's chains
scan-slice:
	$(SCAN) slice

# scan shift through all 11 chains of the final block
scan-top:
	TOP_STAGE=$(TOP_STAGE) $(SCAN) top

# The slice with one scan input tied off must fail
scan-slice-bad:
	if $(SCAN) slice --break; then \
	  echo "FAIL: the scan shift passed a broken chain"; exit 1; \
	else \
	  echo "PASS: the scan shift caught the broken chain"; \
	fi

# The slice with a plain flop outside the chains must fail the trace, since only spares may stay off them
scan-slice-stray-bad:
	mkdir -p $(OWN_WORK)/scan
	$(SCAN) slice --stray > $(OWN_WORK)/scan/stray.log 2>&1; status=$$?; cat $(OWN_WORK)/scan/stray.log; \
	if [ $$status -ne 0 ] && grep -q "flops without scan, first aqm_slice/stray_flop" $(OWN_WORK)/scan/stray.log; then \
	  echo "PASS: the scan trace rejected the plain flop outside the chains"; \
	else \
	  echo "FAIL: the scan trace did not report the plain flop outside the chains"; exit 1; \
	fi

# A spare flop wired into the logic, as an ECO takes one, must pass the trace and be named outside the chains
scan-slice-taken:
	mkdir -p $(OWN_WORK)/scan
	$(SCAN) slice --taken > $(OWN_WORK)/scan/taken.log 2>&1; status=$$?; cat $(OWN_WORK)/scan/taken.log; \
	if [ $$status -eq 0 ] && grep -q "^trace: aqm_slice: spare flop spare_[0-9]*_dfrbp is taken" $(OWN_WORK)/scan/taken.log; then \
	  echo "PASS: the scan trace named the taken spare flop outside the chains"; \
	else \
	  echo "FAIL: the scan trace did not pass and name the taken spare flop"; exit 1; \
	fi

.PHONY: scan-slice scan-top scan-slice-bad scan-slice-stray-bad scan-slice-taken

# power intent against the synthesized and the placed block
TOP_RESULTS_DIR := build/aqm_top/results/ihp-sg13g2/aqm_top/base
UPF_CHECK = UPF_FILE=upf/aqm_top.upf UPF_OUT=$(CHECKS_WORK)/upf openroad -no_init -threads 4 -exit upf/check_upf.tcl

upf-check:
	mkdir -p $(CHECKS_WORK)/upf
	UPF_DB=$(TOP_RESULTS_DIR)/1_synth.odb $(UPF_CHECK)

upf-check-place:
	mkdir -p $(CHECKS_WORK)/upf
	UPF_DB=$(TOP_RESULTS_DIR)/3_place.odb $(UPF_CHECK)

# the block after its ECO, whose antenna diodes on the switched nets the check accepts
upf-check-final:
	mkdir -p $(CHECKS_WORK)/upf
	UPF_DB=$(OWN_TOP_FINAL).odb $(UPF_CHECK)

# The same database with a buffer planted between slice 2's cfg_ack and its clamp must fail
upf-check-final-bad:
	mkdir -p $(CHECKS_WORK)/upf
	PLANT_DB=$(OWN_TOP_FINAL).odb PLANT_OUT=$(CHECKS_WORK)/upf/planted.odb \
	  openroad -no_init -threads 4 -exit tests/power/plant_buffer.tcl
	if UPF_DB=$(CHECKS_WORK)/upf/planted.odb $(UPF_CHECK); then \
	  echo "FAIL: the power-intent check passed a buffer before a clamp"; exit 1; \
	else \
	  echo "PASS: the power-intent check caught the buffer before the clamp"; \
	fi

.PHONY: upf-check upf-check-place upf-check-final upf-check-final-bad
