# ======================================================================
# abstract_lef.tcl    Abstract LEF that leaves reserved M6 tracks open
# ======================================================================

# write_abstract_lef -bloat_occupied_layers covers the whole block on
# every layer it uses. On M6 that cover is replaced by one strip of wire
# width along each track of the level, so the reserved tracks and their
# spacing stay open to the level above. Strips of wire width keep the
# narrow-wire spacing: the tech sets USEMINSPACING OBS OFF, so a wider
# cover would ask 72 nm of a wire on the reserved track instead of 32.
# M6 shapes off those strips are covered as they stand. A level without
# reserved tracks gets the plain cover.

# ----------------------------------------------------------------------
# M6 shapes of the block
# ----------------------------------------------------------------------

# M6 boxes of a via, relative to its origin
proc via_m6_boxes {via layer} {
    global via_m6_cache
    set name [$via getName]
    if {![info exists via_m6_cache($name)]} {
        set boxes {}
        foreach box [$via getBoxes] {
            if {[$box getTechLayer] eq $layer} {
                lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
        set via_m6_cache($name) $boxes
    }
    return $via_m6_cache($name)
}

proc placed_via_boxes {via layer x y} {
    set placed {}
    foreach box [via_m6_boxes $via $layer] {
        lassign $box x1 y1 x2 y2
        lappend placed [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
    }
    return $placed
}

# Segments, patches and via enclosures of a routed wire on one layer,
# walked as the DEF writer walks them. A default-width segment across
# the layer's direction takes its wrong-way width.
proc wire_boxes {wire layer} {
    set boxes {}

    # The decoder gives a patch's offsets only through references, so
    # they are read from the wire's own entries: opcode 14 and three
    # operands (11) each, in the decoder's order
    set patches {}
    set length [$wire length]
    for {set index 0} {$index < $length} {incr index} {
        if {([$wire getOpcode $index] & 31) != 14} continue
        set patch [list [$wire getData $index]]
        for {set next 1} {$next <= 3} {incr next} {
            if {([$wire getOpcode [expr {$index + $next}]] & 31) != 11} {
                utl::error FLW 1426 "Patch of [[$wire getNet] getName] is not followed by three operands"
            }
            lappend patch [$wire getData [expr {$index + $next}]]
        }
        lappend patches $patch
    }

    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set current "NULL"
    set points  {}
    set count   0
    set patch   0
    while {1} {
        set opcode [$decoder next]
        if {$opcode == $odb::dbWireDecoder_END_DECODE} break
        switch -- $opcode \
            $odb::dbWireDecoder_PATH - \
            $odb::dbWireDecoder_SHORT - \
            $odb::dbWireDecoder_VWIRE {
                set current [$decoder getLayer]
                set half [expr {[$current getWidth] / 2}]
                set ruled 0
                set count 0
            } \
            $odb::dbWireDecoder_JUNCTION {
                set current [$decoder getLayer]
                set half [expr {[$current getWidth] / 2}]
                set ruled 0
                set count 0
                set junction [$decoder getJunctionValue]
                if {[dict exists $points $junction]} {
                    lassign [dict get $points $junction] x y
                    set extension $half
                    set count 1
                }
            } \
            $odb::dbWireDecoder_RULE {
                set rule [$decoder getRule]
                if {$rule ne "NULL" && $rule ne ""} {
                    set half [expr {[$rule getWidth] / 2}]
                    set ruled 1
                }
            } \
            $odb::dbWireDecoder_POINT - \
            $odb::dbWireDecoder_POINT_EXT {
                if {$opcode == $odb::dbWireDecoder_POINT_EXT} {
                    lassign [$decoder getPoint_ext] new_x new_y new_extension
                } else {
                    lassign [$decoder getPoint] new_x new_y
                    set new_extension $half
                }
                dict set points [$decoder getJunctionId] [list $new_x $new_y]
                if {$count > 0 && $current eq $layer} {
                    set side $half
                    if {!$ruled && ($new_y != $y) == $horizontal && ($new_x != $x || $new_y != $y)} {
                        set side [expr {[$layer getWrongWayWidth] / 2}]
                    }
                    if {$new_y == $y} {
                        lappend boxes [list [expr {min($x - $extension, $new_x - $new_extension)}] [expr {$y - $side}] \
                            [expr {max($x + $extension, $new_x + $new_extension)}] [expr {$y + $side}]]
                    } else {
                        lappend boxes [list [expr {$x - $side}] [expr {min($y - $extension, $new_y - $new_extension)}] \
                            [expr {$x + $side}] [expr {max($y + $extension, $new_y + $new_extension)}]]
                    }
                }
                set x $new_x
                set y $new_y
                set extension $new_extension
                incr count
            } \
            $odb::dbWireDecoder_VIA - \
            $odb::dbWireDecoder_TECH_VIA {
                set via [expr {$opcode == $odb::dbWireDecoder_VIA ? [$decoder getVia] : [$decoder getTechVia]}]
                lappend boxes {*}[placed_via_boxes $via $layer $x $y]
                set current [expr {[$via getTopLayer] eq $current ? [$via getBottomLayer] : [$via getTopLayer]}]
                set half [expr {[$current getWidth] / 2}]
                set extension $half
                set ruled 0
                set count 1
            } \
            $odb::dbWireDecoder_RECT {
                lassign [lindex $patches $patch] x1 y1 x2 y2
                incr patch
                if {$current eq $layer} {
                    lappend boxes [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]]
                }
            }
    }
    if {$patch != [llength $patches]} {
        utl::error FLW 1427 "[[$wire getNet] getName]: [llength $patches] patches in the wire, $patch decoded"
    }
    return $boxes
}

# Every M6 shape: supply wires and their vias, routed wires, pins,
# blockages, and the whole outline of any cell with M6 inside
proc block_m6_boxes {block layer} {
    set boxes {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} {
                    if {[$box getTechLayer] eq $layer} {
                        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                    }
                    continue
                }
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                lassign [$box getViaXY] x y
                lappend boxes {*}[placed_via_boxes $via $layer $x $y]
            }
        }
        set wire [$net getWire]
        if {$wire ne "NULL"} { lappend boxes {*}[wire_boxes $wire $layer] }
    }
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                if {[$box getTechLayer] eq $layer} {
                    lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
                }
            }
        }
    }
    foreach obstruction [$block getObstructions] {
        set box [$obstruction getBBox]
        if {[$box getTechLayer] eq $layer} {
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set on_layer 0
        foreach box [$master getObstructions] {
            if {[$box getTechLayer] eq $layer} { set on_layer 1 }
        }
        foreach mterm [$master getMTerms] {
            foreach mpin [$mterm getMPins] {
                foreach box [$mpin getGeometry] {
                    if {[$box getTechLayer] eq $layer} { set on_layer 1 }
                }
            }
        }
        if {$on_layer} {
            set box [$inst getBBox]
            lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    return $boxes
}

# ----------------------------------------------------------------------
# Reserved tracks
# ----------------------------------------------------------------------

# Positions on the M6 pitch that the level's track grid leaves out. The
# grid's own origin sets the phase, so the LEF follows the database it
# is written from. Returns the origin and the free and reserved centres.
proc m6_track_split {block layer} {
    set die   [$block getDieArea]
    set pitch [$layer getPitch]
    set grid  [$block findTrackGrid $layer]
    if {$grid eq "NULL"} {
        utl::error FLW 1420 "No M6 track grid in [$block getName]"
    }
    set tracks [lsort -integer -unique [$grid getGridY]]
    set origin [expr {([lindex $tracks 0] - [$die yMin]) % $pitch + [$die yMin]}]
    set free {}
    set reserved {}
    foreach y $tracks { set taken($y) 1 }
    for {set y $origin} {$y <= [$die yMax]} {incr y $pitch} {
        if {[info exists taken($y)]} { lappend free $y } else { lappend reserved $y }
    }
    return [list $origin $free $reserved]
}

# ----------------------------------------------------------------------
# Writer
# ----------------------------------------------------------------------

proc write_reserved_lef {file} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer M6]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    write_abstract_lef -bloat_occupied_layers $file

    lassign [m6_track_split $block $layer] origin free reserved
    if {![llength $reserved]} {
        utl::info FLW 1421 "No reserved M6 tracks in [$block getName], the M6 cover is whole"
        return
    }
    set pitch [$layer getPitch]
    if {[info exists ::env(M6_RESERVED_PHASE)]} {
        set phase [expr {(([lindex $reserved 0] - $origin) / $pitch) % 3}]
        set total [expr {[llength $free] + [llength $reserved]}]
        if {$phase != $::env(M6_RESERVED_PHASE) || abs(3 * [llength $reserved] - $total) > 3} {
            utl::error FLW 1422 "M6 tracks of the database leave out phase $phase, [llength $reserved] tracks, not one in three at M6_RESERVED_PHASE $::env(M6_RESERVED_PHASE)"
        }
    }

    # One strip of wire width on each track of the level
    set half [expr {[$layer getWidth] / 2}]
    set strips {}
    foreach y $free {
        lappend strips [list [$die xMin] [expr {max($y - $half, [$die yMin])}] \
            [$die xMax] [expr {min($y + $half, [$die yMax])}]]
        set strip_of($y) 1
    }

    # Shapes off the strips are covered as they are, and those that reach
    # a reserved track's wire and spacing are counted
    set keep     [expr {$half + [$layer getSpacing]}]
    set extra    {}
    set blocking 0
    foreach y $reserved { set open($y) 1 }
    foreach box [block_m6_boxes $block $layer] {
        lassign $box x1 y1 x2 y2
        set track [expr {$origin + round(double(($y1 + $y2) / 2 - $origin) / $pitch) * $pitch}]
        if {[info exists strip_of($track)] && $y1 >= $track - $half && $y2 <= $track + $half} continue
        lappend extra [list [expr {max($x1, [$die xMin])}] [expr {max($y1, [$die yMin])}] \
            [expr {min($x2, [$die xMax])}] [expr {min($y2, [$die yMax])}]]
        for {set y [expr {$origin + (($y1 - $keep - $origin) / $pitch) * $pitch}]} {$y < $y2 + $keep} {incr y $pitch} {
            if {[info exists open($y)] && $y > $y1 - $keep} { incr blocking; break }
        }
    }
    set extra [lsort -unique $extra]
    if {$blocking} {
        utl::warn FLW 1423 "$blocking M6 shapes of [$block getName] reach a reserved track and are covered in the LEF"
    }

    # The bloated M6 cover gives way to the strips
    set text [read [set channel [open $file]]]
    close $channel
    set obs [string first "\n  OBS\n" $text]
    set start [string first "    LAYER M6 ;\n" $text $obs]
    if {$obs < 0 || $start < 0} {
        utl::error FLW 1424 "No M6 obstruction in $file"
    }
    set end [string first "    LAYER " $text [expr {$start + 1}]]
    if {$end < 0} { set end [string first "  END\n" $text $start] }
    set digits [string length [expr {$dbu - 1}]]
    set cover "    LAYER M6 ;\n"
    foreach box [concat $strips $extra] {
        set values {}
        foreach value $box origin [list [$die xMin] [$die yMin] [$die xMin] [$die yMin]] {
            lappend values [format "%.${digits}f" [expr {double($value - $origin) / $dbu}]]
        }
        append cover "     RECT  [join $values] ;\n"
    }
    set channel [open $file w]
    puts -nonewline $channel [string replace $text $start [expr {$end - 1}] $cover]
    close $channel
    utl::info FLW 1425 [format "M6 cover of %s: %d strips, %d other shapes, %d reserved tracks" \
        [$block getName] [llength $strips] [llength $extra] [llength $reserved]]
}

# ----------------------------------------------------------------------
# Supply pins in pieces
# ----------------------------------------------------------------------

# The top's IR check feeds each supply pin rectangle at its middle, which
# sends a whole strap's current along 32 nm of M6 to the nearest top
# strap. Each M6 strap is cut at the midpoints between its own V5 cuts,
# and each piece reaches past its neighbours by the overlap, so that any
# top V6 array lies wholly inside one piece. With abutting pieces pdngen
# clipped an array where a piece ended under an M7 strap.
proc write_supply_pieces {file overlap} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    set dbu   [$block getDbUnitsPerMicron]
    set reach [expr {round($overlap * $dbu)}]

    # V5 cuts of the supply nets, in the LEF's frame
    set cuts [dict create VDD {} VSS {}]
    foreach name {VDD VSS} {
        foreach swire [[$block findNet $name] getSWires] {
            foreach box [$swire getWires] {
                if {![$box isVia]} continue
                set via [$box getTechVia]
                if {$via eq "NULL"} { set via [$box getBlockVia] }
                foreach shape [$via getBoxes] {
                    set layer [$shape getTechLayer]
                    if {$layer ne "NULL" && [$layer getName] eq "V5"} {
                        lassign [$box getViaXY] x y
                        dict lappend cuts $name [list [expr {$x - [$die xMin]}] [expr {$y - [$die yMin]}]]
                        break
                    }
                }
            }
        }
    }

    set text [read [set channel [open $file]]]
    close $channel
    set digits [string length [expr {$dbu - 1}]]
    set pieces [dict create VDD 0 VSS 0]
    set pin    ""
    set layer  ""
    set output {}
    foreach line [split $text \n] {
        regexp {^  PIN (VDD|VSS)$} $line -> pin
        if {$pin ne "" && $line eq "  END $pin"} { set pin "" }
        regexp {^\s+LAYER (\S+) ;$} $line -> layer
        if {$pin eq "" || ![regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x0 y0 x1 y1]} {
            lappend output $line
            continue
        }
        if {$layer ne "M6"} {
            utl::error FLW 1426 "$pin pin shape on $layer, expected M6"
        }
        lassign [lmap value [list $x0 $y0 $x1 $y1] {expr {round($value * $dbu)}}] left bottom right top
        set xs {}
        foreach cut [dict get $cuts $pin] {
            lassign $cut x y
            if {$x >= $left && $x <= $right && $y >= $bottom && $y <= $top} { lappend xs $x }
        }
        set xs [lsort -integer -unique $xs]
        if {![llength $xs]} {
            utl::error FLW 1427 "$pin strap at y $y0 to $y1 has no V5 cut"
        }
        set bounds [list $left]
        foreach a [lrange $xs 0 end-1] b [lrange $xs 1 end] { lappend bounds [expr {($a + $b) / 2}] }
        lappend bounds $right
        foreach a [lrange $bounds 0 end-1] b [lrange $bounds 1 end] {
            set start [expr {max($left, $a - $reach)}]
            set end   [expr {min($right, $b + $reach)}]
            lappend output [format "%sRECT  %.${digits}f %s %.${digits}f %s ;" $indent \
                [expr {double($start) / $dbu}] $y0 [expr {double($end) / $dbu}] $y1]
            dict incr pieces $pin
        }
    }
    dict for {name count} $pieces {
        if {$count == 0} { utl::error FLW 1428 "No M6 pin shape of $name in $file" }
        utl::info FLW 1429 "$name pin straps in $count pieces at [llength [dict get $cuts $name]] V5 cuts, $overlap um overlap"
    }
    set channel [open $file w]
    puts -nonewline $channel [join $output \n]
    close $channel
}
