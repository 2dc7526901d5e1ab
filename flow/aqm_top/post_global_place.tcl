# After global placement

source $::env(COMMON_FLOW_DIR)/connect_supplies.tcl
