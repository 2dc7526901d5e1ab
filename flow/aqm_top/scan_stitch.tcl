# Scan chain stitching of the block

# The chains are stitched by location after the placement without pins, and each slice's reset
# synchronizer moves beside its slice's rst_n pin after global placement (slice_reset_place.tcl).
# Put the synchronizer flops at that place first, so that their chain neighbours are chosen
# there. In Release run 1 they were stitched where the placer had left them, and after the move
# stage2 of slice 3 drove its chain successor far away: 313 fF against 300 fF at sign-off.
set ::slice_reset_flops_only 1
source $::env(TOP_FLOW_DIR)/slice_reset_place.tcl
set ::slice_reset_flops_only 0
source $::env(COMMON_FLOW_DIR)/scan_stitch.tcl
