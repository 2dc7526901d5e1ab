# Own checks and hand-off on the databases of the release 1.2 ECO

ECO_SLICE_FINAL ?= build/eco/aqm_slice/6_final
ECO_TOP_FINAL ?= build/eco/aqm_top/6_final
ECO_SLICE_VIEWS ?= build/eco/aqm_slice/views
ECO_SLICE_RUN ?= build/signoff/aqm_slice_eco
ECO_TOP_RUN ?= build/signoff/aqm_top_eco
ECO_FLAT_BAD_RUN ?= build/signoff/aqm_slice
ECO_OWN_WORK ?= build/own_checks_eco
ECO_CHECKS_WORK ?= build/checks_eco
ECO_LAYOUT_WORK ?= build/layout_checks_eco

# Point the own checks at the ECO set, with work folders apart from those of the release 1.1 checks.
# The bad flat-timing case names the release 1.1 slice run, which read the slice before the ECO.
ECO_SET = OWN_SLICE_FINAL=$(ECO_SLICE_FINAL) OWN_TOP_FINAL=$(ECO_TOP_FINAL) OWN_SLICE_VIEWS=$(ECO_SLICE_VIEWS) \
	OWN_SLICE_RUN=$(ECO_SLICE_RUN) OWN_TOP_RUN=$(ECO_TOP_RUN) FLAT_SLICE_RUN=$(ECO_SLICE_RUN) FLAT_TOP_RUN=$(ECO_TOP_RUN) \
	SLICE_IR_RUN=$(ECO_SLICE_RUN) TOP_IR_RUN=$(ECO_TOP_RUN) FLAT_BAD_RUN=$(ECO_FLAT_BAD_RUN) \
	LAYOUT_GDS=$(ECO_TOP_FINAL).gds LAYOUT_SLICE_LEF=$(ECO_SLICE_VIEWS)/aqm_slice.lef LAYOUT_SLICE_GDS=$(ECO_SLICE_FINAL).gds \
	OWN_WORK=$(ECO_OWN_WORK) CHECKS_WORK=$(ECO_CHECKS_WORK) LAYOUT_WORK=$(ECO_LAYOUT_WORK) TOP_STAGE=final

# Checks that read a database, each with its bad input
ECO_CHECKS := scan-slice scan-slice-bad scan-slice-stray-bad scan-top fourstate-netlist \
	upf-check-final upf-check-final-bad spare-map spare-map-bad spare-map-taken-bad \
	layout-tm2 layout-vddsw layout-vddsw-bad flat-timing flat-timing-run-bad clock-tree clock-tree-bad ir-sum

$(addprefix eco-,$(ECO_CHECKS)):
	$(MAKE) --no-print-directory $(ECO_SET) $(@:eco-%=%)

# Run every check in turn, and fail at the end if one failed
eco-checks:
	@for database in $(ECO_SLICE_FINAL).odb $(ECO_TOP_FINAL).odb; do \
	  test -s $$database || echo "eco-checks: $$database is missing, so the checks that read it will fail"; \
	done
	@failed=(); for check in $(ECO_CHECKS); do \
	  echo "=== eco-checks: $$check"; start=$$SECONDS; \
	  if $(MAKE) --no-print-directory eco-$$check; then \
	    echo "=== eco-checks: $$check passed in $$((SECONDS - start)) s"; \
	  else \
	    echo "=== eco-checks: $$check FAILED in $$((SECONDS - start)) s"; failed+=($$check); \
	  fi; \
	done; \
	echo "eco-checks: $$(( $(words $(ECO_CHECKS)) - $${#failed[@]} )) passed, $${#failed[@]} failed $${failed[*]}"; \
	test $${#failed[@]} -eq 0

# Hand-off views of the ECO databases in build/handoff_eco, with the same checks
ECO_HANDOFF := handoff handoff-check-lib handoff-check-lib-bad handoff-check-lef handoff-check-lef-bad

$(addsuffix -eco,$(ECO_HANDOFF)):
	$(MAKE) --no-print-directory HANDOFF_SET=eco $(@:%-eco=%)

.PHONY: eco-checks $(addprefix eco-,$(ECO_CHECKS)) $(addsuffix -eco,$(ECO_HANDOFF))
