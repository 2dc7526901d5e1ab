# Hand-off views of the slice and the block

# Databases to hand off: base, the layout of the present RTL, or eco, the databases of the release 1.2
# metal-only ECO, which only a checkout of the commit that the README names builds.
# Each set has its own configurations, sign-off runs and folders.
HANDOFF_SET ?= base
ifeq ($(HANDOFF_SET),base)
HANDOFF := build/handoff
HANDOFF_WORK := build/handoff_dev
HANDOFF_SLICE_CONFIG ?= signoff/aqm_slice.toml
HANDOFF_TOP_CONFIG ?= signoff/aqm_top.toml
HANDOFF_SLICE_RUN ?= build/signoff/aqm_slice
HANDOFF_TOP_RUN ?= build/signoff/aqm_top
else ifeq ($(HANDOFF_SET),eco)
HANDOFF := build/handoff_eco
HANDOFF_WORK := build/handoff_eco_dev
HANDOFF_SLICE_CONFIG ?= signoff/aqm_slice_eco.toml
HANDOFF_TOP_CONFIG ?= signoff/aqm_top_eco.toml
HANDOFF_SLICE_RUN ?= build/signoff/aqm_slice_eco
HANDOFF_TOP_RUN ?= build/signoff/aqm_top_eco
else
$(error HANDOFF_SET is '$(HANDOFF_SET)', not base or eco)
endif
HANDOFF_THREADS ?= 4
PYTHON_EXE ?= python3

# [vars] of the sign-off configurations, NAME=VALUE each, as signoff run -D takes them
HANDOFF_SLICE_VARS ?=
HANDOFF_TOP_VARS ?=

# Standard-cell Liberty of the flow platform, which is the copy that sign-off times with.
# The kit's own libs.ref holds a later revision that times the cells slower.
HANDOFF_LIBS ?= $(FLOW_HOME)/platforms/ihp-sg13g2/lib
HANDOFF_LAYER_MAP ?= $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
HANDOFF_KIT_MEMORIES ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
HANDOFF_TECH_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_tech.lef
HANDOFF_CELL_LEF ?= $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef

# Sign-off writes its resolved constraints in its own command unit of capacitance, which the
# file does not state. They are handed off in the libraries' unit, because a timer that reads
# them as they are takes every 20 fF port load for 20 pF.
HANDOFF_SIGNOFF_CAP_UNIT := fF
HANDOFF_LIB_CAP_UNIT := pF

HANDOFF_SLICE_SUPPLY_LAYER := TopMetal1
HANDOFF_TOP_SUPPLY_LAYER := TopMetal2
HANDOFF_COMMA := ,
handoff_list = $(subst $() ,$(HANDOFF_COMMA),$(strip $(1)))

HANDOFF_SLICE_DIR := $(HANDOFF)/aqm_slice
HANDOFF_TOP_DIR := $(HANDOFF)/aqm_top
HANDOFF_RAW := $(HANDOFF_WORK)/raw
HANDOFF_STAMP = $(PYTHON_EXE) scripts/handoff/stamp.py --handoff $(HANDOFF) --provenance $(HANDOFF_WORK)/provenance \
	--commit $(HANDOFF_COMMIT)
HANDOFF_OPENROAD := openroad -no_init -threads $(HANDOFF_THREADS) -exit

# The model is timed in the main mode, and the block's pins are compared within 5 nm
HANDOFF_MODEL_MODE ?= func
HANDOFF_PIN_TOLERANCE_NM := 5

# Inputs are timed by the same search as the model's and agree to the last written digit. At the SDC's
# 20 fF port load the outputs differ by up to 4.2 ps on the Top route 3 database, because the model adds
# the load to the driver's table while the timer sees it behind the port wire. A model written with the
# SDC's load, which counts that load twice, missed by 11 to 104 ps on all but one of the 408 output values.
HANDOFF_LIB_TOLERANCE_NS := 0.010

# The slice views give pin capacitance to 0.1 fF
HANDOFF_PIN_CAP_TOLERANCE_PF := 0.0002

# Requirement of the static IR drop, summed over the levels
HANDOFF_IR_SCALE := 1.25
HANDOFF_IR_LIMIT_PCT := 2.0

HANDOFF_ENTRIES := handoff handoff-check-lib handoff-check-lib-bad handoff-check-lef handoff-check-lef-bad

# Find the signed-off databases and check them against their runs, then build or check with them
$(HANDOFF_ENTRIES):
	mkdir -p $(HANDOFF_WORK)
	$(PYTHON_EXE) scripts/handoff/sources.py --slice $(HANDOFF_SLICE_CONFIG) --top $(HANDOFF_TOP_CONFIG) \
	  --slice-run $(HANDOFF_SLICE_RUN) --top-run $(HANDOFF_TOP_RUN) \
	  $(addprefix --slice-var ,$(HANDOFF_SLICE_VARS)) $(addprefix --top-var ,$(HANDOFF_TOP_VARS)) \
	  --kit-macros $(HANDOFF_KIT_MEMORIES) --out $(HANDOFF_WORK)/sources.mk
	$(MAKE) --no-print-directory HANDOFF_SOURCES=$(HANDOFF_WORK)/sources.mk $@-steps

ifdef HANDOFF_SOURCES
include $(HANDOFF_SOURCES)
endif

handoff-sources:
	@test -n "$(HANDOFF_COMMIT)" || { echo "handoff: the sources are not read; run one of $(HANDOFF_ENTRIES)"; exit 1; }

# Build every view in turn from a clean folder
handoff-steps: handoff-sources
	rm -rf $(HANDOFF) $(HANDOFF_WORK)/provenance $(HANDOFF_RAW)
	mkdir -p $(HANDOFF_SLICE_DIR) $(HANDOFF_TOP_DIR) $(HANDOFF_RAW)
	for step in gds lef lib verilog spares spef sdc upf ir readback manifest; do \
	  start=$$SECONDS; \
	  $(MAKE) --no-print-directory handoff-$$step || exit 1; \
	  echo "handoff: step $$step took $$((SECONDS - start)) s"; \
	done

# GDS: the slice as signed off, and the block, whose flow GDS holds the kit's cells and the slice already
handoff-gds: handoff-sources
	$(HANDOFF_STAMP) --run $(HANDOFF_SLICE_RUN) $(HANDOFF_SLICE_GDS) $(HANDOFF_SLICE_DIR)/aqm_slice.gds
	$(HANDOFF_STAMP) --run $(HANDOFF_TOP_RUN) $(HANDOFF_TOP_GDS) $(HANDOFF_TOP_DIR)/aqm_top.gds
	$(PYTHON_EXE) scripts/handoff/check_gds.py $(HANDOFF_TOP_DIR)/aqm_top.gds $(HANDOFF_SLICE_DIR)/aqm_slice.gds

# LEF: the slice abstract that the block was built and signed off on, and the block abstract with its TopMetal2 taps
handoff-lef: handoff-sources
	$(PYTHON_EXE) scripts/handoff/check_lef.py $(HANDOFF_SLICE_LEF) --cell aqm_slice --supply-layer $(HANDOFF_SLICE_SUPPLY_LAYER) \
	  --supplies $(call handoff_list,$(HANDOFF_SLICE_RAILS))
	$(HANDOFF_STAMP) --run $(HANDOFF_TOP_RUN) --comment hash $(HANDOFF_SLICE_LEF) $(HANDOFF_SLICE_DIR)/aqm_slice.lef
	HANDOFF_DB=$(HANDOFF_TOP_ODB) HANDOFF_OUT=$(HANDOFF_RAW)/aqm_top.lef $(HANDOFF_OPENROAD) scripts/handoff/write_abstract.tcl
	$(PYTHON_EXE) scripts/handoff/check_lef.py $(HANDOFF_RAW)/aqm_top.lef --cell aqm_top --supply-layer $(HANDOFF_TOP_SUPPLY_LAYER) \
	  --supplies $(call handoff_list,$(HANDOFF_TOP_RAILS))
	$(HANDOFF_STAMP) --run $(HANDOFF_TOP_RUN) --comment hash --origin $(HANDOFF_TOP_ODB) $(HANDOFF_RAW)/aqm_top.lef $(HANDOFF_TOP_DIR)/aqm_top.lef

# Liberty: the slice views, and a block model for each corner in a session of its own
handoff-lib: handoff-sources
	@set -e; $(foreach corner,$(HANDOFF_CORNERS), \
	  $(HANDOFF_STAMP) --run $(HANDOFF_TOP_RUN) --comment block $(HANDOFF_SLICE_LIB_$(corner)) $(HANDOFF_SLICE_DIR)/aqm_slice_$(corner).lib;)
	@set -e; $(foreach corner,$(HANDOFF_CORNERS), \
	  echo "handoff: model of aqm_top at $(corner), log $(HANDOFF_WORK)/lib_$(corner).log"; \
	  HANDOFF_CORNER=$(corner) HANDOFF_LIBS=$(HANDOFF_LIBS) HANDOFF_SLICE_LIB=$(HANDOFF_SLICE_LIB_$(corner)) \
	  HANDOFF_DB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_RUN)/parasitics/$(corner).spef \
	  HANDOFF_SDC="$(HANDOFF_TOP_SDC_$(HANDOFF_MODEL_MODE))" HANDOFF_OUT=$(HANDOFF_RAW)/aqm_top_$(corner).lib \
	    $(HANDOFF_OPENROAD) scripts/handoff/write_block_lib.tcl > $(HANDOFF_WORK)/lib_$(corner).log 2>&1 \
	    || { tail -20 $(HANDOFF_WORK)/lib_$(corner).log; exit 1; }; \
	  grep -E "^(handoff:|worst)" $(HANDOFF_WORK)/lib_$(corner).log; \
	  $(HANDOFF_STAMP) --run $(HANDOFF_TOP_RUN) --comment block --origin $(HANDOFF_TOP_ODB) \
	    $(HANDOFF_RAW)/aqm_top_$(corner).lib $(HANDOFF_TOP_DIR)/aqm_top_$(corner).lib;)

# Verilog: each level with and without supply pins
handoff-verilog: handoff-sources
	set -e; for level in slice top; do \
	  case $$level in slice) name=aqm_slice db=$(HANDOFF_SLICE_ODB) run=$(HANDOFF_SLICE_RUN) dir=$(HANDOFF_SLICE_DIR) ;; \
	                  top) name=aqm_top db=$(HANDOFF_TOP_ODB) run=$(HANDOFF_TOP_RUN) dir=$(HANDOFF_TOP_DIR) ;; esac; \
	  HANDOFF_DB=$$db HANDOFF_OUT=$(HANDOFF_RAW)/$$name $(HANDOFF_OPENROAD) scripts/handoff/write_netlists.tcl \
	    > $(HANDOFF_WORK)/verilog_$$name.log 2>&1 || { tail -20 $(HANDOFF_WORK)/verilog_$$name.log; exit 1; }; \
	  grep "^handoff:" $(HANDOFF_WORK)/verilog_$$name.log; \
	  for kind in v pg.v; do \
	    $(HANDOFF_STAMP) --run $$run --comment slash --origin $$db $(HANDOFF_RAW)/$$name.$$kind $$dir/$$name.$$kind; \
	  done; \
	done

# Spare map of each level, checked against its configured clusters
HANDOFF_SLICE_SPARES := $(shell sed -n 's/^export SPARE_CLUSTERS = //p' flow/aqm_slice/config.mk)
HANDOFF_TOP_SPARES := $(shell sed -n 's/^export SPARE_CLUSTERS = //p' flow/aqm_top/config.mk)

handoff-spares: handoff-sources
	set -e; for level in slice top; do \
	  case $$level in slice) name=aqm_slice db=$(HANDOFF_SLICE_ODB) run=$(HANDOFF_SLICE_RUN) dir=$(HANDOFF_SLICE_DIR) clusters=$(HANDOFF_SLICE_SPARES) ;; \
	                  top) name=aqm_top db=$(HANDOFF_TOP_ODB) run=$(HANDOFF_TOP_RUN) dir=$(HANDOFF_TOP_DIR) clusters=$(HANDOFF_TOP_SPARES) ;; esac; \
	  SPARE_DB=$$db SPARE_MAP=$(HANDOFF_RAW)/spare_map_$$name.csv $(HANDOFF_OPENROAD) scripts/handoff/write_spare_map.tcl; \
	  SPARE_DB=$$db SPARE_MAP=$(HANDOFF_RAW)/spare_map_$$name.csv SPARE_CLUSTERS=$$clusters $(HANDOFF_OPENROAD) scripts/handoff/check_spare_map.tcl; \
	  $(HANDOFF_STAMP) --run $$run --origin $$db $(HANDOFF_RAW)/spare_map_$$name.csv $$dir/spare_map_$$name.csv; \
	done

# The same maps from the final databases of the build, and a slice map with one row removed that must fail
SPARE_WORK = $(OWN_WORK)/spares
SPARE_LEVELS = aqm_slice:$(OWN_SLICE_FINAL).odb:$(HANDOFF_SLICE_SPARES) aqm_top:$(OWN_TOP_FINAL).odb:$(HANDOFF_TOP_SPARES)

spare-map:
	@for db in $(OWN_SLICE_FINAL).odb $(OWN_TOP_FINAL).odb; do \
	  test -s $$db || { echo "spare_map: $$db is missing, so its map cannot be written; run make signoff first"; exit 1; }; \
	done
	mkdir -p $(SPARE_WORK)
	set -e; for level in $(SPARE_LEVELS); do \
	  IFS=: read -r name db clusters <<< "$$level"; \
	  SPARE_DB=$$db SPARE_MAP=$(SPARE_WORK)/spare_map_$$name.csv $(HANDOFF_OPENROAD) scripts/handoff/write_spare_map.tcl; \
	  SPARE_DB=$$db SPARE_MAP=$(SPARE_WORK)/spare_map_$$name.csv SPARE_CLUSTERS=$$clusters $(HANDOFF_OPENROAD) scripts/handoff/check_spare_map.tcl; \
	done

spare-map-bad: spare-map
	sed '/^spare_00_buf,/d' $(SPARE_WORK)/spare_map_aqm_slice.csv > $(SPARE_WORK)/spare_map_missing_row.csv
	status=0; SPARE_MAP=$(SPARE_WORK)/spare_map_missing_row.csv SPARE_CLUSTERS=$(HANDOFF_SLICE_SPARES) \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_spare_map.tcl > $(SPARE_WORK)/check_bad.log 2>&1 || status=$$?; \
	cat $(SPARE_WORK)/check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "spare_map: missing spare_00_buf" $(SPARE_WORK)/check_bad.log; then \
	  echo "PASS: the spare map check rejected the map without spare_00_buf"; \
	else \
	  echo "FAIL: the spare map check did not report the missing spare_00_buf"; exit 1; \
	fi

# A copy of the slice with one more spare flop taken must map it as taken and pass,
# and the same map with that row marked free must fail against the copy
SPARE_TAKEN = $(SPARE_WORK)/taken

spare-map-taken-bad:
	mkdir -p $(SPARE_TAKEN)
	SPARE_DB=$(OWN_SLICE_FINAL).odb SPARE_TAKEN_DB=$(SPARE_TAKEN)/aqm_slice.odb $(HANDOFF_OPENROAD) scripts/handoff/take_spare.tcl \
	  > $(SPARE_TAKEN)/take.log 2>&1 || { tail -5 $(SPARE_TAKEN)/take.log; exit 1; }
	grep "^take_spare:" $(SPARE_TAKEN)/take.log
	SPARE_DB=$(SPARE_TAKEN)/aqm_slice.odb SPARE_MAP=$(SPARE_TAKEN)/spare_map.csv $(HANDOFF_OPENROAD) scripts/handoff/write_spare_map.tcl
	SPARE_DB=$(SPARE_TAKEN)/aqm_slice.odb SPARE_MAP=$(SPARE_TAKEN)/spare_map.csv SPARE_CLUSTERS=$(HANDOFF_SLICE_SPARES) \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_spare_map.tcl
	spare=$$(sed -n 's/^take_spare: \(spare_[0-9]*_dfrbp\) .*/\1/p' $(SPARE_TAKEN)/take.log); \
	grep -q "^$$spare,sg13g2_dfrbp_1,[^,]*,[^,]*,taken,CLK=clk " $(SPARE_TAKEN)/spare_map.csv \
	  || { echo "FAIL: the map does not list $$spare as taken with its nets"; exit 1; }; \
	sed "s/^\($$spare,[^,]*,[^,]*,[^,]*\),taken,/\1,free,/" $(SPARE_TAKEN)/spare_map.csv > $(SPARE_TAKEN)/spare_map_free.csv; \
	status=0; SPARE_DB=$(SPARE_TAKEN)/aqm_slice.odb SPARE_MAP=$(SPARE_TAKEN)/spare_map_free.csv SPARE_CLUSTERS=$(HANDOFF_SLICE_SPARES) \
	  $(HANDOFF_OPENROAD) scripts/handoff/check_spare_map.tcl > $(SPARE_TAKEN)/check_bad.log 2>&1 || status=$$?; \
	cat $(SPARE_TAKEN)/check_bad.log; \
	if [ $$status -ne 0 ] && grep -q "spare_map: $$spare is taken in the database but free in the map" $(SPARE_TAKEN)/check_bad.log; then \
	  echo "PASS: the spare map check rejected $$spare marked free"; \
	else \
	  echo "FAIL: the spare map check did not report $$spare marked free"; exit 1; \
	fi

# SPEF: each level's sign-off extraction at every corner
handoff-spef: handoff-sources
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  $(HANDOFF_STAMP) --run $(HANDOFF_SLICE_RUN) --comment slash $(HANDOFF_SLICE_RUN)/parasitics/$$corner.spef $(HANDOFF_SLICE_DIR)/aqm_slice_$$corner.spef; \
	  $(HANDOFF_STAMP) --run $(HANDOFF_TOP_RUN) --comment slash $(HANDOFF_TOP_RUN)/parasitics/$$corner.spef $(HANDOFF_TOP_DIR)/aqm_top_$$corner.spef; \
	done

# SDC: each mode as sign-off reads it, and as sign-off resolved it at each corner
handoff-sdc: handoff-sources
	@set -e; $(foreach level,SLICE TOP,$(foreach mode,$(HANDOFF_$(level)_MODES), \
	  name=$(if $(filter SLICE,$(level)),aqm_slice,aqm_top); dir=$(HANDOFF_$(level)_DIR); run=$(HANDOFF_$(level)_RUN); \
	  $(PYTHON_EXE) scripts/handoff/mode_sdc.py $(HANDOFF_RAW)/$${name}_$(mode).sdc $(HANDOFF_$(level)_SDC_$(mode)); \
	  $(HANDOFF_STAMP) --run $$run --comment hash --origin "$(HANDOFF_$(level)_SDC_$(mode))" \
	    $(HANDOFF_RAW)/$${name}_$(mode).sdc $$dir/$${name}_$(mode).sdc; \
	  for corner in $(HANDOFF_CORNERS); do \
	    $(PYTHON_EXE) scripts/handoff/resolved_sdc.py $$run/timing/$(mode)/$$corner/effective.sdc $(HANDOFF_RAW)/$${name}_$(mode)_$$corner.sdc \
	      --from-unit $(HANDOFF_SIGNOFF_CAP_UNIT) --to-unit $(HANDOFF_LIB_CAP_UNIT); \
	    $(HANDOFF_STAMP) --run $$run --comment hash --origin $$run/timing/$(mode)/$$corner/effective.sdc \
	      $(HANDOFF_RAW)/$${name}_$(mode)_$$corner.sdc $$dir/$${name}_$(mode)_$$corner.sdc; \
	  done;))

# UPF of the block
handoff-upf: handoff-sources
	$(HANDOFF_STAMP) --run none --comment hash upf/aqm_top.upf $(HANDOFF_TOP_DIR)/aqm_top.upf

# Static IR drop: each level's sign-off logs and voltage maps, and the sum of both levels
handoff-ir: handoff-sources
	set -e; for level in slice top; do \
	  case $$level in slice) run=$(HANDOFF_SLICE_RUN) dir=$(HANDOFF_SLICE_DIR) rails="$(HANDOFF_SLICE_RAILS)" ;; \
	                  top) run=$(HANDOFF_TOP_RUN) dir=$(HANDOFF_TOP_DIR) rails="$(HANDOFF_TOP_RAILS)" ;; esac; \
	  for rail in $$rails; do \
	    $(HANDOFF_STAMP) --run $$run $$run/ir/$$rail.log $$dir/ir/$$rail.log; \
	    $(HANDOFF_STAMP) --run $$run $$run/ir/$$rail.voltage.csv $$dir/ir/$$rail.voltage.csv; \
	  done; \
	done
	$(PYTHON_EXE) scripts/handoff/ir_report.py $(HANDOFF_RAW)/ir_drop.txt --slice-run $(HANDOFF_SLICE_RUN) --top-run $(HANDOFF_TOP_RUN) \
	  --slice-rails "$(HANDOFF_SLICE_RAILS)" --top-rails "$(HANDOFF_TOP_RAILS)" --scale $(HANDOFF_IR_SCALE) --limit-pct $(HANDOFF_IR_LIMIT_PCT)
	$(HANDOFF_STAMP) --run "$(HANDOFF_TOP_RUN) $(HANDOFF_SLICE_RUN)" --comment hash --origin "$(HANDOFF_TOP_RUN)/ir $(HANDOFF_SLICE_RUN)/ir" \
	  $(HANDOFF_RAW)/ir_drop.txt $(HANDOFF)/ir_drop.txt

# Read every level back from its hand-off views alone, and time each mode at each corner. The session reads
# the netlist, parasitics, Liberty and constraints that sign-off timed, so its slack must be sign-off's to 1 ps.
HANDOFF_READBACK := $(HANDOFF_WORK)/read_back
HANDOFF_READBACK_TOLERANCE_NS := 0.001

handoff-readback: handoff-sources
	mkdir -p $(HANDOFF_READBACK)
	@set -e; $(foreach level,SLICE TOP,$(foreach mode,$(HANDOFF_$(level)_MODES),$(foreach corner,$(HANDOFF_CORNERS), \
	  name=$(if $(filter SLICE,$(level)),aqm_slice,aqm_top); log=$(HANDOFF_READBACK)/$${name}_$(mode)_$(corner).log; \
	  echo "read_back: $$name in $(mode) at $(corner), log $$log"; \
	  HANDOFF=$(HANDOFF) HANDOFF_LEVEL=$$name HANDOFF_CORNER=$(corner) HANDOFF_MODE=$(mode) HANDOFF_LIBS=$(HANDOFF_LIBS) \
	  HANDOFF_TECH_LEF=$(HANDOFF_TECH_LEF) HANDOFF_CELL_LEF=$(HANDOFF_CELL_LEF) \
	  HANDOFF_MACRO_LEFS="$(if $(filter SLICE,$(level)),$(HANDOFF_SLICE_MACRO_LEFS),$(HANDOFF_SLICE_DIR)/aqm_slice.lef)" \
	  HANDOFF_MACRO_LIBS="$(if $(filter SLICE,$(level)),$(HANDOFF_SLICE_MACRO_LIBS_$(corner)),$(HANDOFF_SLICE_DIR)/aqm_slice_$(corner).lib)" \
	    $(HANDOFF_OPENROAD) scripts/handoff/read_back.tcl > $$log 2>&1 || { tail -20 $$log; exit 1; }; \
	  grep "^read_back: read " $$log; \
	  $(PYTHON_EXE) scripts/handoff/compare_slack.py $$log $(HANDOFF_$(level)_RUN) --mode $(mode) --corner $(corner) \
	    --tolerance $(HANDOFF_READBACK_TOLERANCE_NS);)))

# Manifest, once the runs are shown to be those that the sources were read from
handoff-manifest: handoff-sources
	$(PYTHON_EXE) scripts/handoff/manifest.py $(HANDOFF) --provenance $(HANDOFF_WORK)/provenance --commit $(HANDOFF_COMMIT) \
	  --run $(HANDOFF_SLICE_RUN)=$(HANDOFF_SLICE_REPORT_SHA256):$(HANDOFF_SLICE_VERDICT) \
	  --run $(HANDOFF_TOP_RUN)=$(HANDOFF_TOP_REPORT_SHA256):$(HANDOFF_TOP_VERDICT)

# Block model against the block's own port timing at each corner, on the hand-off database,
# the sign-off SPEF and the same mode
HANDOFF_CHECK := $(HANDOFF_WORK)/check_lib

$(HANDOFF_CHECK)/%.csv: $(HANDOFF_TOP_DIR)/aqm_top_%.lib
	mkdir -p $(HANDOFF_CHECK)
	CHECK_CORNER=$* CHECK_OUT=$@.part HANDOFF_LIBS=$(HANDOFF_LIBS) HANDOFF_SLICE_LIB=$(HANDOFF_SLICE_LIB_$*) \
	  HANDOFF_DB=$(HANDOFF_TOP_ODB) HANDOFF_SPEF=$(HANDOFF_TOP_DIR)/aqm_top_$*.spef HANDOFF_SDC="$(HANDOFF_TOP_SDC_$(HANDOFF_MODEL_MODE))" \
	  $(HANDOFF_OPENROAD) scripts/handoff/block_timing.tcl > $(HANDOFF_CHECK)/$*.log 2>&1 || { tail -20 $(HANDOFF_CHECK)/$*.log; exit 1; }
	grep "^check_lib:" $(HANDOFF_CHECK)/$*.log
	mv $@.part $@

# Slice view against the signed-off slice at each corner: the load behind every input pin, and
# setup and hold with on-chip variation over the slew range that the view states
$(HANDOFF_CHECK)/slice_%.csv: $(HANDOFF_SLICE_DIR)/aqm_slice_%.lib
	mkdir -p $(HANDOFF_CHECK)
	CHECK_CORNER=$* CHECK_OUT=$@.part CHECK_VIEW=$< HANDOFF_LIBS=$(HANDOFF_LIBS) \
	  HANDOFF_SLICE_MACRO_LIBS="$(HANDOFF_SLICE_MACRO_LIBS_$*)" HANDOFF_DB=$(HANDOFF_SLICE_ODB) \
	  HANDOFF_SPEF=$(HANDOFF_SLICE_DIR)/aqm_slice_$*.spef HANDOFF_SDC="$(HANDOFF_SLICE_SDC_$(HANDOFF_MODEL_MODE))" \
	  $(HANDOFF_OPENROAD) scripts/handoff/slice_timing.tcl > $(HANDOFF_CHECK)/slice_$*.log 2>&1 \
	  || { tail -20 $(HANDOFF_CHECK)/slice_$*.log; exit 1; }
	grep "^check_lib:" $(HANDOFF_CHECK)/slice_$*.log
	mv $@.part $@

handoff-check-lib-steps: handoff-sources
	@test -d $(HANDOFF_TOP_DIR) || { echo "check_lib: $(HANDOFF_TOP_DIR) is missing; run make handoff first"; exit 1; }
	set -e; for corner in $(HANDOFF_CORNERS); do \
	  $(MAKE) --no-print-directory $(HANDOFF_CHECK)/$$corner.csv; \
	  $(PYTHON_EXE) scripts/handoff/check_lib.py $(HANDOFF_TOP_DIR)/aqm_top_$$corner.lib $(HANDOFF_CHECK)/$$corner.csv \
	    --tolerance $(HANDOFF_LIB_TOLERANCE_NS); \
	  $(MAKE) --no-print-directory $(HANDOFF_CHECK)/slice_$$corner.csv; \
	  $(PYTHON_EXE) scripts/handoff/check_lib.py $(HANDOFF_SLICE_DIR)/aqm_slice_$$corner.lib $(HANDOFF_CHECK)/slice_$$corner.csv \
	    --cell aqm_slice --tolerance $(HANDOFF_LIB_TOLERANCE_NS) --capacitance-tolerance $(HANDOFF_PIN_CAP_TOLERANCE_PF); \
	done

# A block model with the setup arc of one descriptor input moved by 25 ps must fail on that pin alone,
# and a slice view with 1 fF less behind rst_n, which Closing run 2's view left out, on that pin alone
HANDOFF_BAD_CORNER = $(firstword $(HANDOFF_CORNERS))

handoff-check-lib-bad-steps: handoff-sources
	@test -d $(HANDOFF_TOP_DIR) || { echo "check_lib: $(HANDOFF_TOP_DIR) is missing; run make handoff first"; exit 1; }
	$(MAKE) --no-print-directory $(HANDOFF_CHECK)/$(HANDOFF_BAD_CORNER).csv
	$(PYTHON_EXE) scripts/handoff/make_bad_lib.py $(HANDOFF_TOP_DIR)/aqm_top_$(HANDOFF_BAD_CORNER).lib \
	  $(HANDOFF_WORK)/cases/aqm_top_shifted_arc.lib --pin desc0_valid --timing-type setup_rising --shift-ns 0.025
	status=0; $(PYTHON_EXE) scripts/handoff/check_lib.py $(HANDOFF_WORK)/cases/aqm_top_shifted_arc.lib \
	  $(HANDOFF_CHECK)/$(HANDOFF_BAD_CORNER).csv --tolerance $(HANDOFF_LIB_TOLERANCE_NS) > $(HANDOFF_WORK)/cases/check_lib_bad.log || status=$$?; \
	cat $(HANDOFF_WORK)/cases/check_lib_bad.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c MISMATCH $(HANDOFF_WORK)/cases/check_lib_bad.log)" -eq "$$(grep -c 'MISMATCH desc0_valid: setup' $(HANDOFF_WORK)/cases/check_lib_bad.log)" ] \
	    && grep -q "MISMATCH desc0_valid: setup" $(HANDOFF_WORK)/cases/check_lib_bad.log; then \
	  echo "PASS: the model check rejected the shifted setup arc of desc0_valid alone"; \
	else \
	  echo "FAIL: the model check returned $$status on the shifted arc, or named other pins"; exit 1; \
	fi
	$(MAKE) --no-print-directory $(HANDOFF_CHECK)/slice_$(HANDOFF_BAD_CORNER).csv
	$(PYTHON_EXE) scripts/handoff/make_bad_lib.py $(HANDOFF_SLICE_DIR)/aqm_slice_$(HANDOFF_BAD_CORNER).lib \
	  $(HANDOFF_WORK)/cases/aqm_slice_light_pin.lib --pin rst_n --capacitance-shift-pf -0.001
	status=0; $(PYTHON_EXE) scripts/handoff/check_lib.py $(HANDOFF_WORK)/cases/aqm_slice_light_pin.lib \
	  $(HANDOFF_CHECK)/slice_$(HANDOFF_BAD_CORNER).csv --cell aqm_slice --tolerance $(HANDOFF_LIB_TOLERANCE_NS) \
	  --capacitance-tolerance $(HANDOFF_PIN_CAP_TOLERANCE_PF) > $(HANDOFF_WORK)/cases/check_slice_lib_bad.log || status=$$?; \
	cat $(HANDOFF_WORK)/cases/check_slice_lib_bad.log; \
	if [ $$status -eq 1 ] && [ "$$(grep -c MISMATCH $(HANDOFF_WORK)/cases/check_slice_lib_bad.log)" -eq 1 ] \
	    && grep -q "MISMATCH rst_n: capacitance" $(HANDOFF_WORK)/cases/check_slice_lib_bad.log; then \
	  echo "PASS: the view check rejected the 1 fF missing behind rst_n alone"; \
	else \
	  echo "FAIL: the view check returned $$status on the lighter rst_n, or named other pins"; exit 1; \
	fi

# Each abstract against the pins of the GDS handed off with it
handoff-check-lef-steps: handoff-sources
	@test -d $(HANDOFF_TOP_DIR) || { echo "check_lef: $(HANDOFF_TOP_DIR) is missing; run make handoff first"; exit 1; }
	$(PYTHON_EXE) scripts/handoff/check_lef.py $(HANDOFF_SLICE_DIR)/aqm_slice.lef --cell aqm_slice --gds $(HANDOFF_SLICE_DIR)/aqm_slice.gds \
	  --layer-map $(HANDOFF_LAYER_MAP) --tolerance-nm $(HANDOFF_PIN_TOLERANCE_NM) --supply-layer $(HANDOFF_SLICE_SUPPLY_LAYER) \
	  --supplies $(call handoff_list,$(HANDOFF_SLICE_RAILS))
	$(PYTHON_EXE) scripts/handoff/check_lef.py $(HANDOFF_TOP_DIR)/aqm_top.lef --cell aqm_top --gds $(HANDOFF_TOP_DIR)/aqm_top.gds \
	  --layer-map $(HANDOFF_LAYER_MAP) --tolerance-nm $(HANDOFF_PIN_TOLERANCE_NM) --supply-layer $(HANDOFF_TOP_SUPPLY_LAYER) \
	  --supplies $(call handoff_list,$(HANDOFF_TOP_RAILS))

# A block abstract with one descriptor pin moved by 10 nm must fail on that pin
handoff-check-lef-bad-steps: handoff-sources
	@test -d $(HANDOFF_TOP_DIR) || { echo "check_lef: $(HANDOFF_TOP_DIR) is missing; run make handoff first"; exit 1; }
	$(PYTHON_EXE) scripts/handoff/make_bad_lef.py $(HANDOFF_TOP_DIR)/aqm_top.lef $(HANDOFF_WORK)/cases/aqm_top_moved_pin.lef \
	  --pin desc0_valid --shift-um 0.01
	status=0; $(PYTHON_EXE) scripts/handoff/check_lef.py $(HANDOFF_WORK)/cases/aqm_top_moved_pin.lef --cell aqm_top --gds $(HANDOFF_TOP_DIR)/aqm_top.gds \
	  --layer-map $(HANDOFF_LAYER_MAP) --tolerance-nm $(HANDOFF_PIN_TOLERANCE_NM) > $(HANDOFF_WORK)/cases/check_lef_bad.log || status=$$?; \
	cat $(HANDOFF_WORK)/cases/check_lef_bad.log; \
	if [ $$status -eq 1 ] && grep -q "MISMATCH pin desc0_valid shape" $(HANDOFF_WORK)/cases/check_lef_bad.log; then \
	  echo "PASS: the abstract check rejected the moved pin desc0_valid"; \
	else \
	  echo "FAIL: the abstract check returned $$status on the moved pin, not 1 with desc0_valid named"; exit 1; \
	fi

.PHONY: $(HANDOFF_ENTRIES) $(addsuffix -steps,$(HANDOFF_ENTRIES)) handoff-sources handoff-gds handoff-lef handoff-lib \
	handoff-verilog handoff-spares handoff-spef handoff-sdc handoff-upf handoff-ir handoff-readback handoff-manifest spare-map spare-map-bad spare-map-taken-bad
