# ======================================================================
# route_detail_layers.tcl    Signal layers of the top's detailed route
# ======================================================================

# The global route ends on M8 with no capacity (route_over_partitions.tcl),
# and the detailed router takes the layers last set as its own, so without
# this it put 177 um of signal wire on M8 in link_cluster_route_7. M8 and
# M9 carry supply only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
