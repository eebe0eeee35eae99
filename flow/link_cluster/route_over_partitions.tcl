# ======================================================================
# route_over_partitions.tcl    Global-route layers over the partitions
# ======================================================================

# Sourced by every global route of the top, after PRE_GLOBAL_ROUTE_TCL.
#
# Over a partition the top routes on M7, and on the M6 tracks that the
# partition leaves open. The global router copies a block's obstructions
# on the layer just below its top routing layer onto that top layer. With
# signal layers M2 to M7, link_port's M6 obstructions thus closed M7 over
# every partition: on the top's clock-tree database, M7 kept 3,368,592
# track resources against 9,506,778 without those obstructions (run
# record link_cluster_grt_15, section 2).
#
# The global router's top layer is therefore M8, with all of its capacity
# held back, so that no guide uses it; M7 then kept 6,063,108. The
# detailed route keeps MAX_ROUTING_LAYER (M7) as its top layer, so M8
# and M9 carry supply only, which check-vt reads on the final layout.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-M8
set_global_routing_layer_adjustment M8 1.0
