# Global routing resources

# Keep less reserve than in the slice, because about 615 nets cross the west
# spine beside the centre column on about 720 Metal3 and Metal5 tracks, and the
# 40 um west strip holds the descriptor stages of groups 0 and 1 at 70% density.
# Where the west band of slice pins begins, about 52 descriptor nets of a group
# and the west clock nets climb the strip side by side, and with 15% kept on
# Metal2 and Metal4 global routing was over by one track in 25 cells there.
# With 10% it was over by one Metal2 track in one cell at the north end of
# group 0's band (27 nets on 26 tracks), so Metal2 keeps 5%.
set_global_routing_layer_adjustment Metal2 0.05
set_global_routing_layer_adjustment Metal3 0.2
set_global_routing_layer_adjustment Metal4 0.1
set_global_routing_layer_adjustment Metal5 0.1
set_global_routing_layer_adjustment TopMetal1 0.15

set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
