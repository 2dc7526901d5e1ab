# Own layout checks: TopMetal2 spacing, VDD_SW reach

LAYOUT_WORK ?= build/layout_checks
LAYOUT_GDS ?= $(OWN_TOP_FINAL).gds
LAYOUT_TOP ?= aqm_top
LAYOUT_SLICE_LEF ?= $(OWN_SLICE_VIEWS)/aqm_slice.lef
LAYOUT_SLICE_GDS ?= $(OWN_SLICE_FINAL).gds
LAYOUT_SLICES ?= u_slice0 u_slice1 u_slice2 u_slice3
LAYOUT_SWITCHED ?= u_slice2 u_slice3
PYTHON_EXE ?= python3

# TM2.bR on the top layout
layout-tm2:
	$(PYTHON_EXE) tests/layout/tm2_spacing.py $(LAYOUT_GDS) $(LAYOUT_TOP)

# The good case must pass, and the bad case must fail on a violation rather than on a missing input
layout-tm2-bad:
	mkdir -p $(LAYOUT_WORK)/cases
	$(PYTHON_EXE) tests/layout/shapes_to_gds.py tests/cases/tm2_spacing_good.shapes $(LAYOUT_WORK)/cases/tm2_spacing_good.gds tm2_case
	$(PYTHON_EXE) tests/layout/shapes_to_gds.py tests/cases/tm2_spacing_bad.shapes $(LAYOUT_WORK)/cases/tm2_spacing_bad.gds tm2_case
	$(PYTHON_EXE) tests/layout/tm2_spacing.py $(LAYOUT_WORK)/cases/tm2_spacing_good.gds tm2_case
	status=0; $(PYTHON_EXE) tests/layout/tm2_spacing.py $(LAYOUT_WORK)/cases/tm2_spacing_bad.gds tm2_case || status=$$?; \
	if [ $$status -eq 1 ]; then \
	  echo "PASS: the spacing check caught the 4 um gap"; \
	else \
	  echo "FAIL: the spacing check returned $$status on the 4 um gap, not 1"; exit 1; \
	fi

.PHONY: layout-tm2 layout-tm2-bad

# Supply reach of the slices on the top layout
LAYOUT_REACH = $(PYTHON_EXE) tests/layout/supply_reach.py --lef $(LAYOUT_SLICE_LEF) \
	--slices "$(LAYOUT_SLICES)" --switched "$(LAYOUT_SWITCHED)"

layout-vddsw:
	$(LAYOUT_REACH) $(LAYOUT_GDS) $(LAYOUT_TOP)

# A copy with a VDD_SW to VDD bridge and one with VDD_SW cut off from a slice must both fail on a deviation
layout-vddsw-bad:
	$(PYTHON_EXE) tests/layout/make_supply_cases.py $(LAYOUT_GDS) $(LAYOUT_TOP) $(LAYOUT_WORK)/cases --lef $(LAYOUT_SLICE_LEF)
	for case in vddsw_bridge vddsw_cut; do \
	  status=0; $(LAYOUT_REACH) $(LAYOUT_WORK)/cases/$$case.gds $(LAYOUT_TOP) || status=$$?; \
	  if [ $$status -eq 1 ]; then \
	    echo "PASS: the reach check caught $$case"; \
	  else \
	    echo "FAIL: the reach check returned $$status on $$case, not 1"; exit 1; \
	  fi; \
	done

.PHONY: layout-vddsw layout-vddsw-bad

# Top layout from the placed database, merged with the slice GDS, for use before routing
LAYOUT_PLACE_ODB ?= build/aqm_top/results/ihp-sg13g2/aqm_top/base/3_place.odb
LAYOUT_ORFS := $(abspath $(LAYOUT_WORK)/orfs)
LAYOUT_ORFS_RESULTS := $(LAYOUT_ORFS)/results/ihp-sg13g2/aqm_top/base
LAYOUT_ORFS_OBJECTS := $(LAYOUT_ORFS)/objects/ihp-sg13g2/aqm_top/base
LAYOUT_PLATFORM := $(FLOW_HOME)/platforms/ihp-sg13g2

layout-place-gds:
	mkdir -p $(LAYOUT_ORFS_RESULTS)
	LAYOUT_ODB=$(LAYOUT_PLACE_ODB) LAYOUT_DEF=$(LAYOUT_ORFS_RESULTS)/3_place.def \
	  openroad -no_init -threads 2 -exit tests/layout/write_def.tcl
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(abspath flow/aqm_top/config.mk) \
	  WORK_HOME=$(LAYOUT_ORFS) do-klayout_tech do-klayout
	GDS_ALLOW_EMPTY='$(shell sed -n 's/^export GDS_ALLOW_EMPTY = //p' $(LAYOUT_PLATFORM)/config.mk)' \
	  klayout -zz -rd design_name=$(LAYOUT_TOP) -rd in_def=$(LAYOUT_ORFS_RESULTS)/3_place.def \
	  -rd in_files="$(LAYOUT_PLATFORM)/gds/sg13g2_stdcell.gds $(LAYOUT_SLICE_GDS)" -rd seal_file="" \
	  -rd out_file=$(LAYOUT_WORK)/aqm_top_place.gds -rd tech_file=$(LAYOUT_ORFS_OBJECTS)/klayout.lyt \
	  -rd layer_map=$(LAYOUT_PLATFORM)/sg13g2.map -r $(FLOW_HOME)/util/def2stream.py

.PHONY: layout-place-gds
