# ======================================================================
# pin_place.tcl    Port pins by interface, buses in bit order
# ======================================================================

set block  [ord::get_db_block]
set die    [$block getDieArea]

# Free tracks of a layer: the track grid, less the tracks that a supply
# strap covers
proc free_tracks {layer_name} {
    set block [ord::get_db_block]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set grid  [$block findTrackGrid $layer]
    set horizontal [expr {[$layer getDirection] eq "HORIZONTAL"}]
    set tracks [lsort -integer -unique [expr {$horizontal ? [$grid getGridY] : [$grid getGridX]}]]
    set taken {}
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne $layer || [$box isVia]} continue
                if {$horizontal} {
                    lappend taken [list [$box yMin] [$box yMax]]
                } else {
                    lappend taken [list [$box xMin] [$box xMax]]
                }
            }
        }
    }
    set margin [$layer getSpacing]
    set free {}
    foreach track $tracks {
        set clear 1
        foreach span $taken {
            lassign $span low high
            if {$track > $low - $margin && $track < $high + $margin} { set clear 0; break }
        }
        if {$clear} { lappend free $track }
    }
    return $free
}

# Bus bits of a port group in index order, scalars as they come
proc port_bits {patterns} {
    set names {}
    foreach pattern $patterns {
        set bits {}
        foreach bterm [[ord::get_db_block] getBTerms] {
            set name [$bterm getName]
            if {$name eq $pattern} {
                lappend bits [list 0 $name]
            } elseif {[regexp "^${pattern}\\\[(\\d+)\\\]\$" $name -> index]} {
                lappend bits [list $index $name]
            }
        }
        if {![llength $bits]} { utl::error FLW 911 "No port matches $pattern" }
        foreach bit [lsort -integer -index 0 $bits] { lappend names [lindex $bit 1] }
    }
    return $names
}

# Pins of a group along one edge from position start (dbu) upwards,
# alternating over the layers given, each bit above the one before it
# and on every other free track of its layer at most. Returns the first
# and last track used; with place 0 it only measures.
proc place_group {edge layers names start place} {
    set block [ord::get_db_block]
    set die   [$block getDieArea]
    foreach layer $layers {
        set tracks($layer) [free_tracks $layer]
        set last($layer)   -1000000
        set gap($layer)    [expr {2 * [[[ord::get_db_tech] findLayer $layer] getPitch]}]
    }
    set position $start
    set count    0
    set first    ""
    foreach name $names {
        set layer [lindex $layers [expr {$count % [llength $layers]}]]
        set floor [expr {max($position, $last($layer) + $gap($layer))}]
        set index [lsearch -sorted -integer -bisect $tracks($layer) $floor]
        if {$index < 0 || [lindex $tracks($layer) $index] < $floor} { incr index }
        set track [lindex $tracks($layer) $index]
        if {$track eq ""} { utl::error FLW 912 "No free $layer track left for $name on the $edge edge" }
        if {$place} {
            set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
            set along [ord::dbu_to_microns $track]
            set right [ord::dbu_to_microns [$die xMax]]
            set top   [ord::dbu_to_microns [$die yMax]]
            switch $edge {
                west  { set location [list 0.15 $along];              set size [list 0.3 $width] }
                east  { set location [list [expr {$right - 0.15}] $along]; set size [list 0.3 $width] }
                south { set location [list $along 0.15];              set size [list $width 0.3] }
                north { set location [list $along [expr {$top - 0.15}]];   set size [list $width 0.3] }
            }
            place_pin -pin_name $name -layer $layer -location $location -pin_size $size
        }
        if {$first eq ""} { set first $track }
        set last($layer) $track
        set position [expr {$track + 1}]
        incr count
    }
    return [list $first [expr {$position - 1}]]
}

# A group centred on a position along its edge
proc place_centred {edge layers names centre} {
    lassign [place_group $edge $layers $names $centre 0] first last
    return [place_group $edge $layers $names [expr {$centre - ($last - $first) / 2}] 1]
}

set height [$die dy]
set width  [$die dx]

# ----------------------------------------------------------------------
# Line side
# ----------------------------------------------------------------------

# Receive in the lower half, transmit in the upper half
place_centred $::env(LINE_EDGE) {M4 M6} \
    [port_bits {line_rx_valid line_rx_start line_rx_data}] [expr {$height / 4}]
place_centred $::env(LINE_EDGE) {M4 M6} \
    [port_bits {line_tx_ready line_tx_valid line_tx_start line_tx_data}] [expr {3 * $height / 4}]

# ----------------------------------------------------------------------
# Spine side
# ----------------------------------------------------------------------

place_centred $::env(SPINE_EDGE) {M4 M6} \
    [port_bits {sw_rx_ready sw_rx_credit_valid sw_rx_credit_lane sw_rx_valid sw_rx_lane sw_rx_data}] \
    [expr {$height / 4}]
place_centred $::env(SPINE_EDGE) {M4 M6} \
    [port_bits {sw_tx_valid sw_tx_lane sw_tx_data sw_tx_ready sw_tx_credit_valid sw_tx_credit_lane}] \
    [expr {3 * $height / 4}]

# Clock at the middle of the edge, the partition's controls below it
place_centred $::env(SPINE_EDGE) {M6} {link_clk} [expr {$height / 2}]
place_centred $::env(SPINE_EDGE) {M4} \
    [port_bits {port_rst_n scan_en test_mode}] [expr {$height / 2 - [ord::microns_to_dbu 1.0]}]

# ----------------------------------------------------------------------
# Ring and scan
# ----------------------------------------------------------------------

# Between the replay band and the register files, where the ring node
# sits. Each north pin stands above its partner on the south edge, so
# that stacked partitions join by straight wires.
set west 0
set east $width
foreach inst [$block getInsts] {
    set box [$inst getBBox]
    switch [[$inst getMaster] getName] {
        fakeram_256x128    { set west [expr {max($west, [$box xMax])}] }
        fakeregfile_128x64 { set east [expr {min($east, [$box xMin])}] }
    }
}
set centre [expr {($west + $east) / 2}]
place_centred south {M5} \
    [port_bits {ring_up_in_valid ring_up_in_frame ring_down_out_valid ring_down_out_frame scan_in}] $centre
place_centred north {M5} \
    [port_bits {ring_up_out_valid ring_up_out_frame ring_down_in_valid ring_down_in_frame scan_out}] $centre
