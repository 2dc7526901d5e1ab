# After global placement

source $::env(TOP_FLOW_DIR)/slice_reset_place.tcl
source $::env(TOP_FLOW_DIR)/slice_reset_chain.tcl
source $::env(TOP_FLOW_DIR)/clamp_place.tcl
source $::env(TOP_FLOW_DIR)/desc_stage_place.tcl
source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl

# Make the spare clusters
source $::env(COMMON_FLOW_DIR)/spares.tcl
