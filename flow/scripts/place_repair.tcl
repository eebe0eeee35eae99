# ======================================================================
# place_repair.tcl    Setup repair on the detailed placement
# ======================================================================

# The floorplan's repair sees no wires. With placed wires about 240 ps
# come back, so setup is repaired once more here, SLVT swaps included,
# and the cells are legalized again.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement
optimize_mirroring
global_connect
utl::info FLW 941 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
