# aqm_top flow settings

export PLATFORM = ihp-sg13g2
export DESIGN_NAME = aqm_top
export DESIGN_NICKNAME = aqm_top

export TOP_FLOW_DIR = flow/aqm_top
export COMMON_FLOW_DIR = flow/common

# Slice abstract
TOP_SLICE_VIEWS ?= build/aqm_slice/views
export SLICE_LEF ?= $(TOP_SLICE_VIEWS)/aqm_slice.lef
export SLICE_SLOW_LIB ?= $(TOP_SLICE_VIEWS)/aqm_slice_slow.lib
export SLICE_FAST_LIB ?= $(TOP_SLICE_VIEWS)/aqm_slice_fast.lib
export SLICE_GDS ?= build/aqm_slice/results/ihp-sg13g2/aqm_slice/eco2/6_final.gds
export ADDITIONAL_LEFS = $(SLICE_LEF)
export ADDITIONAL_LIBS = $(SLICE_SLOW_LIB)
export ADDITIONAL_SLOW_LIBS = $(SLICE_SLOW_LIB)
export ADDITIONAL_FAST_LIBS = $(SLICE_FAST_LIB)

# Corners
export CORNERS = slow fast
export LIB_FILES = $(SLOW_LIB_FILES)

# Run control
export NUM_CORES = 8
export OR_SEED = 42

# Synthesis
export SYNTH_HDL_FRONTEND = slang
export VERILOG_FILES ?= \
	rtl/aqm_pkg.sv \
	rtl/aqm_sync.sv \
	rtl/aqm_reset_sync.sv \
	rtl/aqm_reset_edge_sync.sv \
	rtl/aqm_clock_gate.sv \
	rtl/aqm_apb.sv \
	rtl/aqm_regs.sv \
	rtl/aqm_timebase.sv \
	rtl/aqm_update_seq.sv \
	rtl/aqm_counters.sv \
	rtl/aqm_iso_clamp.sv \
	rtl/aqm_stream_pipe.sv \
	rtl/aqm_top.sv
export SDC_FILE = $(TOP_FLOW_DIR)/aqm_top_flow.sdc
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 8333

# Floorplan
export TOP_WEST_CHANNEL = 40
export TOP_CENTRE_COLUMN = 150
export TOP_EAST_STRIP = 40
export TOP_SPINE = 200
export TOP_EDGE_CHANNEL = 10
export PRE_FLOORPLAN_TCL = $(TOP_FLOW_DIR)/outline.tcl
export FLOORPLAN_TARGETS = $(TOP_FLOW_DIR)/floorplan_targets.tcl
export POST_FLOORPLAN_TCL = $(COMMON_FLOW_DIR)/scan_replace.tcl
export REMOVE_ABC_BUFFERS = 1
export MAKE_TRACKS = $(COMMON_FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL = $(TOP_FLOW_DIR)/fastroute.tcl
export MIN_ROUTING_LAYER = Metal2
export MAX_ROUTING_LAYER = TopMetal1
export MACRO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/place_slices.tcl
export MACRO_PLACE_HALO = 10 10
export PDN_TCL = $(TOP_FLOW_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW_DIR)/switched_supply.tcl

# Placement
export PRE_IO_PLACEMENT_TCL = $(TOP_FLOW_DIR)/pins.tcl
export IO_PLACER_H = Metal3 Metal5
export IO_PLACER_V = Metal2 Metal4
export SCAN_OUT_BUFFER = sg13g2_buf_2
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_FLOW_DIR)/scan_stitch.tcl
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/pre_global_place.tcl
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW_DIR)/post_global_place.tcl
export PRE_RESIZE_TCL = $(TOP_FLOW_DIR)/pre_resize.tcl
# 35 clusters of 7 spare cells: the top's logic lies in long narrow channels, and fewer clusters leave
# logic cells more than 200 um from a spare (14 clusters: 475 um on the placed block of Closing run 2)
export SPARE_CLUSTERS = 35
export POST_DETAIL_PLACE_TCL = $(COMMON_FLOW_DIR)/connect_supplies.tcl
# The descriptor ports of groups 0 and 1 sit in a window centred on their slice's descriptor pins
# (release 1.0 positions, pin_positions.tcl), and their two register stages fill the 40 um west
# channel there, so a lower density spreads the stages along the channel, not into the spine. At 0.70
# the stages packed below their slice pins and global routing overflowed (Top route 2).
export PLACE_DENSITY = 0.62

# Clock tree
# The block builds its own trunk (clock_trunk.tcl and clock_balance.tcl). In the channels it builds the leaf buffers
# itself and delays each channel in the spine, because the tree builder's trees below the channel taps put twice
# the clock cells of its own tree into the 40 um west channel and global routing overflowed there (Release run 1).
# TOP_CLOCK_TRUNK = 0 builds the tree builder's tree for comparison; on the placement of Release run 1 it overflowed too.
export TOP_CLOCK_TRUNK ?= 1
export CTS_CLUSTER_SIZE = 8
export CTS_BUF_DISTANCE = 100
ifeq ($(TOP_CLOCK_TRUNK),1)
export PRE_CTS_TCL = $(TOP_FLOW_DIR)/clock_trunk.tcl
endif
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW_DIR)/post_cts.tcl
export POST_CTS_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 0.05

# Global route
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW_DIR)/antenna_diodes.tcl
export MAX_REPAIR_ANTENNAS_ITER_GRT = 5

# Detailed route
# Every antenna round routes the whole block again (15 to 20 min in Top route 2), and a
# diode that repair_antennas places away from the gate fails round after round. Two
# rounds here; top-eco gives each gate that still fails a diode of its own.
export MAX_REPAIR_ANTENNAS_ITER_DRT = 2

# Finish
# Decap cells break M1.b in the kit's deck, so only plain fill is placed
export FILL_CELLS = sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1
export ADDITIONAL_GDS = $(SLICE_GDS)
