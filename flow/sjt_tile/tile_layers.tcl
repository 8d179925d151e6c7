# ---------------------------------------------------------------------------
# tile_layers.tcl : reserves of the tile's routing layers
# ---------------------------------------------------------------------------

# The tile's detailed routing had 8,256 violations at 60% of its first
# iteration with 25% reserved on every layer (run tile_route_2). As in the
# lane, M2 and M3 get larger reserves, so that global routing moves demand
# up to M4 to M7, where the tile's routing used less of its room. The
# reserves are set at global route only, since the placer reads them too.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.35
set_global_routing_layer_adjustment M4-M7 0.15
