# ======================================================================
# place_repair.tcl    Setup repair at SS on the detailed placement
# ======================================================================

# The resizer before it only mends slew and capacitance, which leaves the
# long spine nets (the reset of every partition, the bus stages) buffered
# for slew alone. Setup is repaired here on placed wires, and the cells
# are legalized again with the top's reach, since new buffers can land
# over the partitions.
estimate_parasitics -placement
repair_timing_helper -setup

detailed_placement {*}$::env(DETAIL_PLACEMENT_ARGS)
optimize_mirroring
global_connect
utl::info FLW 1040 "Placement violations after repair [check_placement -verbose]."
estimate_parasitics -placement
report_tns
report_wns
