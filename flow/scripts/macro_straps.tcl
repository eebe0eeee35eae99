# ======================================================================
# macro_straps.tcl    Dense M5 supply straps over the register files
# ======================================================================

# The core straps at 5.4 um leave one strap pair over each 8.36 um
# register file, so its M4 supply bars and the few single-cut VIA56
# above them carry the macro's whole current. Sign-off read 2.1% of
# static drop at these macros. Extra pairs are drawn over every staging
# and pool memory, with a VIA45 onto each bar of the same net and a
# VIA56 under each M6 strap. Signal wires in their way are destroyed and
# routed again.
set block   [ord::get_db_block]
set tech    [ord::get_db_tech]
set m5      [$tech findLayer M5]
set via45   [$block findVia VIA45_1_2_58_58]
set via56   [$tech findVia VIA56]
if {$via45 eq "NULL" || $via56 eq "NULL"} {
    utl::error FLW 976 "Supply vias VIA45_1_2_58_58 or VIA56 not found"
}

# Strap geometry on the M5 tracks
set pitch       [$m5 getPitch]
set first_track [lindex [[$block findTrackGrid $m5] getGridX] 0]
set width       [ord::microns_to_dbu 0.12]
set clearance   [expr {$width + [ord::microns_to_dbu 0.072]}]
set pair_offset [expr {4 * $pitch}]
set pair_pitch  [expr {42 * $pitch}]
set edge        [ord::microns_to_dbu 0.5]

# ----------------------------------------------------------------------
# Existing straps and M6 supply tracks
# ----------------------------------------------------------------------

set taken {}
set m6_straps {}
foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    dict set m6_straps $net_name {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} continue
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M5"} {
                lappend taken [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            } elseif {$layer eq "M6"} {
                dict lappend m6_straps $net_name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            }
        }
    }
}

set swires [dict create VDD [odb::dbSWire_create [$block findNet VDD] ROUTED] \
                        VSS [odb::dbSWire_create [$block findNet VSS] ROUTED]]

proc strap_is_free {taken x y_low y_high clearance} {
    foreach strap $taken {
        lassign $strap other low high
        if {abs($x - $other) < $clearance && $low < $y_high && $high > $y_low} { return 0 }
    }
    return 1
}

# ----------------------------------------------------------------------
# Core straps cut by the macro halos
# ----------------------------------------------------------------------

# The macro grid's 2 um halo cuts the core straps that pass beside a
# macro, and the rows in the channels between the memories then hang on
# their rails alone. Every such gap that stays clear of the macros is
# closed, and pdn_repair.tcl later drops rail stacks onto it.
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend macros [$inst getBBox]
    }
}

set new_shapes {}
set segments   0
set cuts       0
foreach net_name {VDD VSS} {
    set net     [$block findNet $net_name]
    set swire   [dict get $swires $net_name]
    set columns {}
    set bottom  {}
    set top     {}
    foreach swire_old [$net getSWires] {
        foreach box [$swire_old getWires] {
            if {[$box isVia] || [[$box getTechLayer] getName] ne "M5" || [$box getDX] != $width} continue
            set column [expr {([$box xMin] + [$box xMax]) / 2}]
            dict lappend columns $column [list [$box yMin] [$box yMax]]
            if {$bottom eq "" || [$box yMin] < $bottom} { set bottom [$box yMin] }
            if {$top eq "" || [$box yMax] > $top} { set top [$box yMax] }
        }
    }

    dict for {column spans} $columns {
        set x_low  [expr {$column - $width / 2}]
        set x_high [expr {$column + $width / 2}]
        set gaps   {}
        set y      $bottom
        foreach span [lsort -integer -index 0 $spans] {
            lassign $span low high
            if {$low > $y} { lappend gaps [list $y $low] }
            if {$high > $y} { set y $high }
        }
        if {$y < $top} { lappend gaps [list $y $top] }

        # A column that already runs over a macro may be carried on past
        # the macro's edge: the rows between a register file and the core
        # edge otherwise hang on rails fed 40 um apart
        foreach gap $gaps {
            lassign $gap y_low y_high
            set clear 1
            foreach box $macros {
                if {$x_high + $edge > [$box xMin] && $x_low - $edge < [$box xMax]
                        && $y_high > [$box yMin] && $y_low < [$box yMax]} {
                    set over_macro 0
                    foreach span $spans {
                        lassign $span low high
                        if {$column - $width / 2 >= [$box xMin] && $column + $width / 2 <= [$box xMax]
                                && $low < [$box yMax] && $high > [$box yMin]} {
                            set over_macro 1
                        }
                    }
                    if {!$over_macro} {
                        set clear 0
                        break
                    }
                }
            }
            if {!$clear} continue

            lappend new_shapes [odb::dbSBox_create $swire $m5 $x_low $y_low $x_high $y_high STRIPE]
            lappend taken [list $column $y_low $y_high]
            foreach strap [dict get $m6_straps $net_name] {
                lassign $strap m6_x_low m6_y_low m6_x_high m6_y_high
                if {$column < $m6_x_low || $column > $m6_x_high} continue
                if {$m6_y_low < $y_low || $m6_y_high > $y_high} continue
                lappend new_shapes [odb::dbSBox_create $swire $via56 $column [expr {($m6_y_low + $m6_y_high) / 2}] STRIPE]
                incr cuts
            }
            incr segments
        }
    }
}
utl::info FLW 978 "$segments core strap segments and $cuts VIA56 restored beside and past the macros"

# ----------------------------------------------------------------------
# Channels between macros
# ----------------------------------------------------------------------

# Rows stop 2.16 um short of a macro, so a restored strap beside it
# reaches no rail, and a channel row is fed from one end only. A pair
# is added in the middle of every channel that has none near it.
set channels 0
foreach left $macros {
    foreach right $macros {
        set gap_low  [$left xMax]
        set gap_high [$right xMin]
        if {$gap_high <= $gap_low || $gap_high - $gap_low > [ord::microns_to_dbu 12.0]} continue
        set y_low  [expr {max([$left yMin], [$right yMin])}]
        set y_high [expr {min([$left yMax], [$right yMax])}]
        if {$y_high <= $y_low} continue

        set x [expr {($gap_low + $gap_high) / 2 - $pair_offset / 2}]
        set x [expr {$first_track + (($x - $first_track) / $pitch) * $pitch}]
        set columns [dict create VSS $x VDD [expr {$x + $pair_offset}]]
        if {![strap_is_free $taken $x $y_low $y_high $clearance]
                || ![strap_is_free $taken [dict get $columns VDD] $y_low $y_high $clearance]} continue

        dict for {net_name column} $columns {
            set swire [dict get $swires $net_name]
            lappend new_shapes [odb::dbSBox_create $swire $m5 [expr {$column - $width / 2}] $y_low \
                [expr {$column + $width / 2}] $y_high STRIPE]
            lappend taken [list $column $y_low $y_high]
            foreach strap [dict get $m6_straps $net_name] {
                lassign $strap m6_x_low m6_y_low m6_x_high m6_y_high
                if {$column < $m6_x_low || $column > $m6_x_high} continue
                if {$m6_y_low < $y_low || $m6_y_high > $y_high} continue
                lappend new_shapes [odb::dbSBox_create $swire $via56 $column [expr {($m6_y_low + $m6_y_high) / 2}] STRIPE]
            }
        }
        incr channels
    }
}
utl::info FLW 979 "$channels strap pairs added in the channels between macros"

# ----------------------------------------------------------------------
# Straps over each register file
# ----------------------------------------------------------------------

set pairs 0
set cuts  0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    if {![string match $::env(STAGING_PATTERN) $name] && ![string match $::env(POOL_PATTERN) $name]} continue

    set box    [$inst getBBox]
    set y_low  [$box yMin]
    set y_high [$box yMax]
    set x_high [expr {[$box xMax] - $edge - $width / 2}]
    set x      [expr {[$box xMin] + $edge + $width / 2}]
    set x      [expr {$first_track + (($x - $first_track + $pitch - 1) / $pitch) * $pitch}]

    # Supply bars of the macro
    set bars {}
    foreach net_name {VDD VSS} {
        dict set bars $net_name {}
        foreach shape [[$inst findITerm $net_name] getGeometries] {
            lassign $shape layer rect
            if {[$layer getName] eq "M4"} {
                dict lappend bars $net_name [list [$rect xMin] [$rect xMax] [expr {([$rect yMin] + [$rect yMax]) / 2}]]
            }
        }
    }

    while {$x + $pair_offset <= $x_high} {
        set columns [dict create VSS $x VDD [expr {$x + $pair_offset}]]
        if {![strap_is_free $taken $x $y_low $y_high $clearance]
                || ![strap_is_free $taken [dict get $columns VDD] $y_low $y_high $clearance]} {
            incr x $pitch
            continue
        }

        dict for {net_name column} $columns {
            set swire [dict get $swires $net_name]
            lappend new_shapes [odb::dbSBox_create $swire $m5 [expr {$column - $width / 2}] $y_low \
                [expr {$column + $width / 2}] $y_high STRIPE]
            lappend taken [list $column $y_low $y_high]
            foreach bar [dict get $bars $net_name] {
                lassign $bar bar_low bar_high y
                if {$column > $bar_low && $column < $bar_high} {
                    lappend new_shapes [odb::dbSBox_create $swire $via45 $column $y STRIPE]
                    incr cuts
                }
            }
            foreach strap [dict get $m6_straps $net_name] {
                lassign $strap m6_x_low m6_y_low m6_x_high m6_y_high
                if {$column < $m6_x_low || $column > $m6_x_high} continue
                if {$m6_y_low < $y_low || $m6_y_high > $y_high} continue
                lappend new_shapes [odb::dbSBox_create $swire $via56 $column [expr {($m6_y_low + $m6_y_high) / 2}] STRIPE]
                incr cuts
            }
        }
        incr pairs
        incr x $pair_pitch
    }
}
utl::info FLW 977 "$pairs strap pairs and $cuts supply vias added over the register files"

# ----------------------------------------------------------------------
# Signal wires under the new shapes
# ----------------------------------------------------------------------

source [file join [file dirname [info script]] clear_under_supply.tcl]
clear_under_supply $block $new_shapes
