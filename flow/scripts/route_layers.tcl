# ======================================================================
# route_layers.tcl    Global-route layers and capacity adjustments
# ======================================================================

# Capacity held back on each layer, lowest first. M2 carries the cell
# pins' access and the M1/M2 rails take part of it, so more is held back
# there. M6 has already lost one track in three to the top, and its
# remaining tracks are left nearly whole.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set_routing_layers -clock  $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTE_LAYER_ADJUSTMENTS) {
    set_global_routing_layer_adjustment $layer $adjustment
}
