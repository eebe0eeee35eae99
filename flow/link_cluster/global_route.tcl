# ======================================================================
# global_route.tcl    Top global route that keeps its overflow
# ======================================================================

# The stock stage stops at the first incremental route that still finds
# overflow. In this pass the route is taken as it is, so the layout can
# reach sign-off, and the overflow is reported.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 4_cts.odb 4_cts.sdc
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(ROOT)/flow/link_cluster/route_over_partitions.tcl

pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt \
    -congestion_iterations 10 -congestion_report_iter_step 5 -allow_congestion -verbose

set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

# ----------------------------------------------------------------------
# Repair on the global route
# ----------------------------------------------------------------------

# Setup and slew on the global route's parasitics. Hold stays as the
# clock tree stage repaired it, since a hold repair here took about 2 s
# a cell (link_cluster_grt_4).
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
repair_design_helper
repair_timing_helper -setup -max_buffer_percent 40
global_route -start_incremental
detailed_placement -max_displacement $::env(LEGALIZE_REACH)
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair.rpt
utl::info FLW 1080 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
