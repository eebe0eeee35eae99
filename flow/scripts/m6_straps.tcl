# ======================================================================
# m6_straps.tcl    Single-track M6 supply straps and supply pins
# ======================================================================

# The M6 straps are single tracks, a VDD and a VSS wire on the two free
# tracks after a reserved one, so that the reserved tracks stay clear.
# A wider strap needs 72 nm of spacing and cannot fit between reserved
# tracks. pdngen builds no via onto a 32 nm strap (it wants the M5
# enclosure inside the crossing), so the straps, their VIA56 cuts to
# the M5 straps and the supply pins are drawn here. The top reaches the
# pins from M7.
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set layer   [$tech findLayer M6]
set via     [$tech findVia VIA56]
set core    [$block getCoreArea]
set pitch   [$layer getPitch]
set width   [$layer getWidth]
set offset  [ord::microns_to_dbu 0.016]
set spacing [ord::microns_to_dbu $::env(M6_STRAP_PITCH)]

# The cut's M5 enclosure stands past the 32 nm strap above and below, so
# a cut goes only where that enclosure lies inside the M5 strap. A cut at
# the strap's very end leaves a notch in the merged M5, which the deck
# reads as a bend (M5.AUX.3, link_cluster_drc_5).
set enclosure_low  0
set enclosure_high 0
foreach box [$via getBoxes] {
    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq "M5"} {
        set enclosure_low  [expr {min($enclosure_low,  [$box yMin])}]
        set enclosure_high [expr {max($enclosure_high, [$box yMax])}]
    }
}
if {$enclosure_high <= 0} {
    utl::error FLW 932 "VIA56 has no M5 enclosure"
}
if {$spacing % (3 * $pitch) != 0} {
    utl::error FLW 931 "M6_STRAP_PITCH must be a whole number of track triplets"
}

# First VDD track one micron into the core
set first [expr {($::env(M6_RESERVED_PHASE) + 1) % 3}]
set track [expr {([$core yMin] + [ord::microns_to_dbu 1.0] - $offset) / $pitch}]
while {$track % 3 != $first} { incr track }

foreach net_name {VDD VSS} {
    set net   [$block findNet $net_name]
    set swire [odb::dbSWire_create $net ROUTED]

    # M5 straps of this net, where the cuts go
    set columns {}
    foreach other [$net getSWires] {
        foreach box [$other getWires] {
            if {![$box isVia] && [[$box getTechLayer] getName] eq "M5"} {
                lappend columns [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }

    set bterm [$block findBTerm $net_name]
    if {$bterm eq "NULL"} {
        set bterm [odb::dbBTerm_create $net $net_name]
    }
    $bterm setSigType [$net getSigType]
    $bterm setIoType INOUT

    set y [expr {$offset + ($net_name eq "VDD" ? $track : $track + 1) * $pitch}]
    while {$y + $width / 2 <= [$core yMax]} {
        set y_low  [expr {$y - $width / 2}]
        set y_high [expr {$y + $width / 2}]
        odb::dbSBox_create $swire $layer [$core xMin] $y_low [$core xMax] $y_high STRIPE
        foreach column $columns {
            lassign $column x low high
            if {$y + $enclosure_low >= $low && $y + $enclosure_high <= $high} {
                odb::dbSBox_create $swire $via $x $y STRIPE
            }
        }
        set pin [odb::dbBPin_create $bterm]
        odb::dbBox_create $pin $layer [$core xMin] $y_low [$core xMax] $y_high
        $pin setPlacementStatus FIRM
        set y [expr {$y + $spacing}]
    }
}
