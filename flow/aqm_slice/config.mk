# aqm_slice flow settings

export DESIGN_NAME = aqm_slice
export DESIGN_NICKNAME = aqm_slice
export PLATFORM = ihp-sg13g2

SLICE_FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR := $(abspath $(SLICE_FLOW_DIR)/../..)
COMMON_FLOW_DIR := $(PROJECT_DIR)/flow/common
SRAM_DIR = $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram
SLICE_MACROS = RM_IHPSG13_1P_256x64_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist

export NUM_CORES ?= 8
export OR_SEED = 1

# Synthesis
SLICE_RTL = aqm_pkg.sv aqm_clock_gate.sv \
            aqm_sram_2p_ctrl.sv aqm_sram_1p_256x64.sv aqm_sram_2p_256x32.sv aqm_sram_2p_512x32.sv \
            aqm_enq_intake.sv aqm_pi_ctrl.sv aqm_decision.sv aqm_qprot.sv aqm_deq_intake.sv \
            aqm_slice_cfg.sv aqm_slice.sv
SLICE_VERILOG_FILES ?= $(addprefix $(PROJECT_DIR)/rtl/,$(SLICE_RTL))
export VERILOG_FILES = $(SLICE_VERILOG_FILES)
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 0
export ABC_AREA = 1
export REMOVE_ABC_BUFFERS = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

export SDC_FILE = $(SLICE_FLOW_DIR)/aqm_slice_flow.sdc
export SLICE_FUNC_SDC = $(PROJECT_DIR)/constraints/aqm_slice.sdc

# Libraries and corners
export ADDITIONAL_LEFS = $(foreach macro,$(SLICE_MACROS),$(SRAM_DIR)/lef/$(macro).lef)
export ADDITIONAL_GDS = $(foreach macro,$(SLICE_MACROS),$(SRAM_DIR)/gds/$(macro).gds)
export ADDITIONAL_SLOW_LIBS = $(foreach macro,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(macro)_slow_1p08V_125C.lib)
export ADDITIONAL_FAST_LIBS = $(foreach macro,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(macro)_fast_1p32V_m55C.lib)
export ADDITIONAL_TYP_LIBS = $(foreach macro,$(SLICE_MACROS),$(SRAM_DIR)/lib/$(macro)_typ_1p20V_25C.lib)
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Floorplan
# RTL freeze outline: 221 rows hold the routed cell area of Slice route 2
# (345,012 um2) and the macros (436,364 um2) at 52.0% of the 1,800 x 835.38 um core
export DIE_AREA = 0 0 1820.16 858.06
export CORE_AREA = 10.08 11.34 1810.08 846.72
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(COMMON_FLOW_DIR)/fastroute.tcl
export MAX_ROUTING_LAYER = Metal5
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_replace.tcl

# Macro placement
export MACRO_PLACE_HALO = 20 20
export FLOORPLAN_TARGETS = $(SLICE_FLOW_DIR)/floorplan_targets.tcl
export MACRO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/macro_place.tcl

# Power grid
export PDN_TCL = $(SLICE_FLOW_DIR)/pdn.tcl

# Placement
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 0
export SLEW_MARGIN = 10
export SCAN_OUT_BUFFER = sg13g2_buf_2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL = $(SLICE_FLOW_DIR)/pin_place.tcl
export SLICE_BLOCK_PINS = $(PROJECT_DIR)/flow/aqm_top/pin_positions.tcl
# Spread the pins at least five tracks apart, because the placer packs the 129
# descriptor pins into 100 um of the band edge and the block's 40 um west
# channel cannot turn that many wires towards them
export PLACE_PINS_ARGS = -min_distance 5 -min_distance_in_tracks
export POST_GLOBAL_PLACE_TCL = $(SLICE_FLOW_DIR)/capture_place.tcl
# 26 clusters of 7 spare cells, about 1% of the slice's 18,000 logic cells
export SPARE_CLUSTERS = 26
export POST_RESIZE_TCL = $(COMMON_FLOW_DIR)/place_repair.tcl
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl

# Clock tree
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_FLOW_DIR)/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.03

# Global route
export MIN_ROUTING_LAYER = Metal2
export PRE_GLOBAL_ROUTE_TCL = $(SLICE_FLOW_DIR)/antenna_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# Finish
# Decap cells break M1.b in the kit's deck, so only plain fill is placed
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
