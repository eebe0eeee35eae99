# ======================================================================
# make_tracks.tcl    Routing tracks with one M6 track in three reserved
# ======================================================================

source $::env(PLATFORM_DIR)/openRoad/make_tracks.tcl

# M6 reservation
# The top crosses a partition on one M6 track in three. The partition
# gets no track there, so its pins, straps and wires stay off it. Track
# i, counted from the die's south edge, is reserved when i mod 3 equals
# M6_RESERVED_PHASE. A level without the variable keeps every track.
if {[info exists ::env(M6_RESERVED_PHASE)]} {
    set block    [ord::get_db_block]
    set die      [$block getDieArea]
    set layer    [[ord::get_db_tech] findLayer M6]
    set pitch    [$layer getPitch]
    set x_offset [ord::microns_to_dbu 0.012]
    set x_pitch  [ord::microns_to_dbu 0.048]
    set y_offset [ord::microns_to_dbu 0.016]

    odb::dbTrackGrid_destroy [$block findTrackGrid $layer]
    set grid [odb::dbTrackGrid_create $block $layer]
    $grid addGridPatternX $x_offset [expr {([$die dx] - $x_offset) / $x_pitch + 1}] $x_pitch

    foreach phase {0 1 2} {
        if {$phase == $::env(M6_RESERVED_PHASE)} continue
        set origin [expr {$y_offset + $phase * $pitch}]
        $grid addGridPatternY $origin [expr {([$die dy] - $origin) / (3 * $pitch) + 1}] [expr {3 * $pitch}]
    }
}
