# ======================================================================
# post_pdn.tcl    After the grid: spine strap ends, then the pins
# ======================================================================

# The spine's M6 strap ends step back from the mirrored partitions
# (spine_straps.tcl), and the pins are placed on the grid as it then
# stands (pin_place.tcl).
source $::env(ROOT)/flow/link_cluster/spine_straps.tcl
set cut [trim_spine_straps [ord::get_db_block] $::env(STRAP_CLEAR) $::env(STRAP_NEAR)]
if {$cut == 0} {
    utl::error FLW 1204 "No spine strap end within $::env(STRAP_NEAR) um of a partition: the grid has changed"
}
source $::env(ROOT)/flow/link_cluster/pin_place.tcl
