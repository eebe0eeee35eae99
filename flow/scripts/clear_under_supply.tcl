# ======================================================================
# clear_under_supply.tcl    Signal wires cleared from new supply shapes
# ======================================================================

# Supply shapes drawn on a routed database leave the signal wires under
# them in place, and the incremental detailed route can finish with such
# a short unreported. Every signal wire that a new shape overlaps, or
# comes nearer to than the spacing of its layer, is destroyed, so that
# the detailed route routes the net again from its guides.

# ----------------------------------------------------------------------
# Spacing and via geometry
# ----------------------------------------------------------------------

# The spacing tables of M4 to M6 ask 72 nm beside a wide shape, and the
# cut layers above V2 give their spacing only in a cut class table
proc supply_spacing {layer width length} {
    if {[$layer getType] eq "CUT"} {
        set spacing [$layer getSpacing]
        foreach rule [$layer getTechLayerCutSpacingTableDefRules] {
            set spacing [expr {max($spacing, [$rule getDefault])}]
        }
    } else {
        set spacing [expr {max([$layer getSpacing], [$layer getSpacing $width $length])}]
    }
    if {$spacing <= 0} {
        utl::error FLW 973 "No spacing rule found on layer [$layer getName]"
    }
    return $spacing
}

proc via_boxes {via x y} {
    set boxes {}
    foreach box [$via getBoxes] {
        lappend boxes [$box getTechLayer] [expr {[$box xMin] + $x}] [expr {[$box yMin] + $y}] \
            [expr {[$box xMax] + $x}] [expr {[$box yMax] + $y}]
    }
    return $boxes
}

proc near_supply {occupied_name size x_a y_a x_b y_b} {
    upvar 1 $occupied_name occupied
    for {set i [expr {min($x_a, $x_b) / $size}]} {$i <= max($x_a, $x_b) / $size} {incr i} {
        for {set j [expr {min($y_a, $y_b) / $size}]} {$j <= max($y_a, $y_b) / $size} {incr j} {
            if {[info exists occupied($i,$j)]} { return 1 }
        }
    }
    return 0
}

proc hits_supply {index_name size layer x_low y_low x_high y_high} {
    upvar 1 $index_name index
    for {set i [expr {$x_low / $size}]} {$i <= $x_high / $size} {incr i} {
        for {set j [expr {$y_low / $size}]} {$j <= $y_high / $size} {incr j} {
            if {![info exists index($layer,$i,$j)]} continue
            foreach {x0 y0 x1 y1 spacing} $index($layer,$i,$j) {
                set dx [expr {max($x0 - $x_high, $x_low - $x1, 0)}]
                set dy [expr {max($y0 - $y_high, $y_low - $y1, 0)}]
                if {$dx * $dx + $dy * $dy < $spacing * $spacing} { return 1 }
            }
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Nets under the given supply shapes
# ----------------------------------------------------------------------

proc nets_under_supply {block shapes} {
    set size   [ord::microns_to_dbu 2.0]
    set margin [ord::microns_to_dbu 0.5]

    # Bucket index of the shapes and their spacing, filed under every
    # bucket within that spacing. A second map marks the buckets half a
    # micron further out, which covers any signal via or wire end, so
    # that most wires are passed on their centre lines alone.
    array set index {}
    array set occupied {}
    foreach shape $shapes {
        if {[$shape isVia]} {
            set via [$shape getBlockVia]
            if {$via eq "NULL"} { set via [$shape getTechVia] }
            lassign [$shape getViaXY] x y
            set boxes [via_boxes $via $x $y]
        } else {
            set boxes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        }
        foreach {layer x0 y0 x1 y1} $boxes {
            set width   [expr {min($x1 - $x0, $y1 - $y0)}]
            set length  [expr {max($x1 - $x0, $y1 - $y0)}]
            set spacing [supply_spacing $layer $width $length]
            set name    [$layer getName]
            for {set i [expr {($x0 - $spacing) / $size}]} {$i <= ($x1 + $spacing) / $size} {incr i} {
                for {set j [expr {($y0 - $spacing) / $size}]} {$j <= ($y1 + $spacing) / $size} {incr j} {
                    lappend index($name,$i,$j) $x0 $y0 $x1 $y1 $spacing
                }
            }
            set reach [expr {$spacing + $margin}]
            for {set i [expr {($x0 - $reach) / $size}]} {$i <= ($x1 + $reach) / $size} {incr i} {
                for {set j [expr {($y0 - $reach) / $size}]} {$j <= ($y1 + $reach) / $size} {incr j} {
                    set occupied($i,$j) 1
                }
            }
        }
    }

    foreach opcode {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
        set opcode_name([set ::odb::dbWireDecoder_$opcode]) $opcode
    }
    set decoder [odb::dbWireDecoder]
    set found {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set wire [$net getWire]
        if {$wire eq "NULL"} continue

        # Segments, vias and patches of the wire
        $decoder begin $wire
        set start 1
        set hit   0
        set x     0
        set y     0
        while {!$hit} {
            set opcode $opcode_name([$decoder next])
            if {$opcode eq "END_DECODE"} break
            switch $opcode {
                PATH - JUNCTION - SHORT - VWIRE {
                    set start 1
                }
                POINT - POINT_EXT {
                    set x_last $x
                    set y_last $y
                    lassign [$decoder getPoint] x y
                    if {$start} {
                        set start 0
                        continue
                    }
                    if {![near_supply occupied $size $x_last $y_last $x $y]} continue
                    set segment [$wire getShape [$decoder getJunctionId]]
                    set hit [hits_supply index $size [[$segment getTechLayer] getName] \
                        [$segment xMin] [$segment yMin] [$segment xMax] [$segment yMax]]
                }
                VIA - TECH_VIA {
                    if {![near_supply occupied $size $x $y $x $y]} continue
                    set via [expr {$opcode eq "VIA" ? [$decoder getVia] : [$decoder getTechVia]}]
                    foreach {layer x0 y0 x1 y1} [via_boxes $via $x $y] {
                        if {[hits_supply index $size [$layer getName] $x0 $y0 $x1 $y1]} {
                            set hit 1
                            break
                        }
                    }
                }
                RECT {
                    # The offsets follow the opcode as its operands
                    set id [$decoder getJunctionId]
                    set x0 [expr {$x + [$wire getData $id]}]
                    set y0 [expr {$y + [$wire getData [expr {$id + 1}]]}]
                    set x1 [expr {$x + [$wire getData [expr {$id + 2}]]}]
                    set y1 [expr {$y + [$wire getData [expr {$id + 3}]]}]
                    set hit [hits_supply index $size [[$decoder getLayer] getName] \
                        [expr {min($x0, $x1)}] [expr {min($y0, $y1)}] [expr {max($x0, $x1)}] [expr {max($y0, $y1)}]]
                }
            }
        }
        if {$hit} { lappend found $net }
    }
    $decoder -delete
    return $found
}

# The cleared nets' names are kept in ::cleared_nets, since the
# incremental global route does not see a destroyed wire: the ECO marks
# each of them changed once that route has started (net_wires.tcl)
proc clear_under_supply {block shapes} {
    set nets [nets_under_supply $block $shapes]
    foreach net $nets {
        odb::dbWire_destroy [$net getWire]
        lappend ::cleared_nets [$net getName]
    }
    utl::info FLW 974 "[llength $nets] signal nets under [llength $shapes] new supply shapes cleared for routing"
}
