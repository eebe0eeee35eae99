# ======================================================================
# spine_straps.tcl    Pull the spine's M6 straps back from the partitions
# ======================================================================

# Sourced by post_pdn.tcl in the floorplan, after pdngen. The core grid's
# M6 straps cross the spine between the two partition columns. pdngen
# ends them 2.5 to 2.7 um clear of the left column but 0.103 um short of
# the right one (the mirrored partitions u_port4 to u_port7), and every
# one of the 170 violations that the detailed route left on
# link_cluster_route_4 lies in that 0.1 um, where the top's wires enter
# the right column's pins beside the straps' ends. Each strap end that
# stops within STRAP_NEAR of a partition is cut back to STRAP_CLEAR from
# it, and the supply vias that the cut leaves beyond the new end (V5 to
# the M5 straps, V6 to the M7 straps) are taken out. Each strap keeps its
# other vias, and every M5 and M7 strap it leaves still meets the other
# 48 M6 straps.
#
# link_cluster_eco_1 made the same cut on the routed database (2.7 um,
# 49 strap ends) and its full detailed route then left 2 violations,
# neither at a partition. A halo of 2.7 um on the partitions' macro grid
# would end the straps 4.3 and 4.5 um clear (a probe of the grid step
# alone) and was not taken, since the cut is the one that was routed.

proc trim_spine_straps {block clear near} {
    set tech [[$block getDb] getTech]
    set dbu  [$tech getDbUnitsPerMicron]
    set clear [expr {round($clear * $dbu)}]
    set near  [expr {round($near * $dbu)}]
    set m6 [$tech findLayer M6]

    # Partition edges facing the spine, by column
    set edges {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend edges [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
    if {![llength $edges]} { utl::error FLW 1201 "No partition in the top" }
    set columns_west [tcl::mathfunc::min {*}[lmap edge $edges { lindex $edge 0 }]]
    set columns_east [tcl::mathfunc::max {*}[lmap edge $edges { lindex $edge 1 }]]

    set cut 0
    set vias 0
    foreach name {VDD VSS} {
        set net [$block findNet $name]
        foreach swire [$net getSWires] {
            # Straps to cut back, with their new extent
            set trims {}
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $m6} continue
                set x0 [$box xMin]
                set x1 [$box xMax]
                # Pieces in the line strips go after the trim
                if {$x1 <= $columns_west || $x0 >= $columns_east} continue
                set new0 $x0
                set new1 $x1
                foreach edge $edges {
                    lassign $edge left right bottom top
                    # beside the partition, or passing its corner
                    if {[$box yMax] <= $bottom - $near || [$box yMin] >= $top + $near} continue
                    # A strap whose east end stops just short of a partition
                    if {$x1 <= $left && $left - $x1 < $near} { set new1 [expr {$left - $clear}] }
                    # A strap whose west end starts just past a partition
                    if {$x0 >= $right && $x0 - $right < $near} { set new0 [expr {$right + $clear}] }
                }
                if {$new0 == $x0 && $new1 == $x1} continue
                if {$new1 - $new0 < 10 * $clear} {
                    utl::error FLW 1202 "Strap of $name on M6 at y [$box yMin] would be cut to [expr {$new1 - $new0}] nm"
                }
                lappend trims [list $box $new0 $new1]
            }
            foreach trim $trims {
                lassign $trim box new0 new1
                set y0 [$box yMin]
                set y1 [$box yMax]
                set x0 [$box xMin]
                set x1 [$box xMax]
                # Vias on the strap that reach past its new ends
                foreach via [$swire getWires] {
                    if {![$via isVia]} continue
                    set block_via [$via getBlockVia]
                    if {$block_via eq "NULL"} {
                        set tech_via [$via getTechVia]
                        set bottom [$tech_via getBottomLayer]
                        set top    [$tech_via getTopLayer]
                    } else {
                        set bottom [$block_via getBottomLayer]
                        set top    [$block_via getTopLayer]
                    }
                    if {$bottom ne $m6 && $top ne $m6} continue
                    if {[$via yMax] <= $y0 || [$via yMin] >= $y1} continue
                    if {[$via xMax] <= $x0 || [$via xMin] >= $x1} continue
                    if {[$via xMax] > $new1 || [$via xMin] < $new0} {
                        odb::dbSBox_destroy $via
                        incr vias
                    }
                }
                set type [$box getWireShapeType]
                odb::dbSBox_destroy $box
                odb::dbSBox_create $swire $m6 $new0 $y0 $new1 $y1 $type
                incr cut
            }
        }
    }
    utl::info FLW 1203 "$cut M6 strap ends cut back to [expr {double($clear) / $dbu}] um from the partitions, $vias vias beyond them removed"
    return $cut
}
