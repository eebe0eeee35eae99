# ======================================================================
# post_pdn.tcl    After the grid: strap ends, strip pieces, pins
# ======================================================================

# The spine's M6 strap ends step back from the mirrored partitions
# (spine_straps.tcl), the line strips lose their M6 pieces, and the pins
# are placed on the grid as it then stands (pin_place.tcl).
source $::env(ROOT)/flow/link_cluster/spine_straps.tcl
set cut [trim_spine_straps [ord::get_db_block] $::env(STRAP_CLEAR) $::env(STRAP_NEAR)]
if {$cut == 0} {
    utl::error FLW 1204 "No spine strap end within $::env(STRAP_NEAR) um of a partition: the grid has changed"
}

# The core grid leaves 1 um pieces of its M6 straps in the line strips,
# on the heights of M6 line links that cross the strips straight to their
# partition pins. They join nothing above them, since the first M7 strap
# stands over the partitions, and the strips' M5 straps reach the grid
# through the channels. The pieces and their V5 vias are taken out.
set block   [ord::get_db_block]
set m6      [[ord::get_db_tech] findLayer M6]
set columns [lmap name {u_port0 u_port4} { [$block findInst $name] getBBox }]
set columns_west [[lindex $columns 0] xMin]
set columns_east [[lindex $columns 1] xMax]
set stubs 0
set vias  0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        set doomed {}
        foreach box [$swire getWires] {
            if {[$box xMax] > $columns_west && [$box xMin] < $columns_east} continue
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via eq "NULL"} { set via [$box getTechVia] }
                if {[$via getTopLayer] ne $m6} continue
                incr vias
            } elseif {[$box getTechLayer] eq $m6} {
                incr stubs
            } else {
                continue
            }
            lappend doomed $box
        }
        foreach box $doomed { odb::dbSBox_destroy $box }
    }
}
utl::info FLW 1205 "$stubs M6 strap pieces and $vias V5 vias removed from the line strips"

source $::env(ROOT)/flow/link_cluster/pin_place.tcl
