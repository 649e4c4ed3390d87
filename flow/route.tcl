# Global routing resources

# Reserve part of the lower layers for pin access, less of the upper ones
# Signals between tiers cross a macro row only in the channel and west of the
# window tables, on Metal2 and Metal4. With 0.65 on Metal2 that vertical room
# overflowed beside tier C's top row, so Metal2 keeps 60% of its tracks.
# These replace the flat 0.3 of flow/fastroute.tcl only here, because the
# placer reads that file too.
set_global_routing_layer_adjustment Metal2 0.4
set_global_routing_layer_adjustment Metal3 0.4
set_global_routing_layer_adjustment Metal4 0.15
set_global_routing_layer_adjustment Metal5 0.15
