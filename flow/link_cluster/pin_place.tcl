# ======================================================================
# pin_place.tcl    South-edge groups in port order, line pins at partitions
# ======================================================================

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]

# Spine between the two columns
set spine_west [$die xMin]
set spine_east [$die xMax]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "link_port"} continue
    regexp {^u_port(\d)$} [$inst getName] -> number
    set box [$inst getBBox]
    if {$number < 4} {
        set spine_west [expr {max($spine_west, [$box xMax])}]
    } else {
        set spine_east [expr {min($spine_east, [$box xMin])}]
    }
}

# Partition pin that a top port reaches: sw3_rx_data[7] goes through
# u_port3's sw_rx_data[7], line5_tx_start to u_port5's line_tx_start.
proc partition_pin {name} {
    regexp {^(sw|line)(\d)_(.*)$} $name -> side number rest
    set inst [[ord::get_db_block] findInst u_port$number]
    return [$inst findITerm ${side}_$rest]
}

# Centre height and layer of a partition pin
proc pin_shape {iterm} {
    set box   [$iterm getBBox]
    set mpin  [lindex [[$iterm getMTerm] getMPins] 0]
    set layer [[lindex [$mpin getGeometry] 0] getTechLayer]
    return [list [expr {([$box yMin] + [$box yMax]) / 2}] [$layer getName]]
}

# Pin 0.3 um deep at the die edge, x and y in database units
proc place_at {name layer x y edge} {
    set width [ord::dbu_to_microns [[[ord::get_db_tech] findLayer $layer] getWidth]]
    set x [ord::dbu_to_microns $x]
    set y [ord::dbu_to_microns $y]
    if {$edge eq "south"} {
        place_pin -pin_name $name -layer $layer -location [list $x 0.15] -pin_size [list $width 0.3]
    } else {
        place_pin -pin_name $name -layer $layer -location [list $x $y] -pin_size [list 0.3 $width]
    }
}

# ----------------------------------------------------------------------
# Line links
# ----------------------------------------------------------------------

# Each line pin stands at the die edge on the layer and track of the
# partition pin that it feeds, so that the wire crosses the core margin
# straight.
set line_count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {![regexp {^line(\d)_} $name -> number]} continue
    lassign [pin_shape [partition_pin $name]] y layer
    if {$number < 4} {
        place_at $name $layer [expr {[$die xMin] + 150}] $y west
    } else {
        place_at $name $layer [expr {[$die xMax] - 150}] $y east
    }
    incr line_count
}
utl::info FLW 1020 "Line pins: $line_count placed at their partition pins"

# ----------------------------------------------------------------------
# South-edge tracks
# ----------------------------------------------------------------------

# Free M5 and M7 tracks across the spine: the track grid, less the
# tracks that a supply strap covers near the south edge.
set tracks {}
foreach layer_name {M5 M7} {
    set layer  [$tech findLayer $layer_name]
    set grid   [$block findTrackGrid $layer]
    set margin [expr {[$layer getSpacing] + [$layer getWidth] / 2}]
    set taken  {}
    foreach net [$block getNets] {
        if {![$net isSpecial]} continue
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box isVia] || [$box getTechLayer] ne $layer} continue
                if {[$box yMin] > [ord::microns_to_dbu 10.0]} continue
                lappend taken [list [$box xMin] [$box xMax]]
            }
        }
    }
    foreach x [$grid getGridX] {
        if {$x < $spine_west || $x > $spine_east} continue
        set clear 1
        foreach span $taken {
            lassign $span low high
            if {$x > $low - $margin && $x < $high + $margin} { set clear 0; break }
        }
        if {$clear} { lappend tracks [list $x $layer_name] }
    }
}
set tracks [lsort -integer -index 0 $tracks]

# ----------------------------------------------------------------------
# South-edge groups
# ----------------------------------------------------------------------

# Within a port's group the pins follow the heights of the partition
# pins that they reach, so that the bus peels off into its partition
# without crossing itself. West-column groups rise from west to east,
# east-column groups from east to west.
proc switch_group {number} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        set name [$bterm getName]
        if {![string match sw${number}_* $name]} continue
        lappend bits [list [lindex [pin_shape [partition_pin $name]] 0] $name]
    }
    set order [expr {$number < 4 ? "-increasing" : "-decreasing"}]
    return [lmap bit [lsort -integer $order -index 0 $bits] { lindex $bit 1 }]
}

# Bus bits of a port in index order
proc port_bits {name} {
    set bits {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        if {[regexp "^${name}\\\[(\\d+)\\\]\$" [$bterm getName] -> index]} {
            lappend bits [list $index [$bterm getName]]
        } elseif {[$bterm getName] eq $name} {
            lappend bits [list 0 $name]
        }
    }
    return [lmap bit [lsort -integer -index 0 $bits] { lindex $bit 1 }]
}

# Ring, clocks, resets and test between port 3 and port 4, link_clk in
# the middle of the spine. Chains 0 to 3 and 4 to 7 stand at the side
# of the column that they run through.
set centre {}
foreach name {scan_in scan_out} {
    lappend centre {*}[lrange [port_bits $name] 0 3]
}
# The two clock pins keep two empty slots on either side. Their nets
# carry the tree's non-default rule (double spacing), and on neighbouring
# M5 tracks, 48 nm apart, link_clk, ring_clk and test_mode left the only
# 2 violations of link_cluster_eco_1's detailed route.
set gap -
foreach name {ring_in_valid ring_in_frame ring_rst_n link_rst_n link_clk
              ring_clk test_mode scan_en ring_out_valid ring_out_frame} {
    if {$name in {link_clk ring_clk}} {
        lappend centre $gap $gap {*}[port_bits $name] $gap $gap
    } else {
        lappend centre {*}[port_bits $name]
    }
}
lappend centre {*}[lrange [port_bits scan_in] 8 11] {*}[lrange [port_bits scan_out] 8 11]
lappend centre {*}[lrange [port_bits scan_out] 4 7] {*}[lrange [port_bits scan_in] 4 7]

set names {}
foreach number {0 1 2 3} { lappend names {*}[switch_group $number] }
lappend names {*}$centre
foreach number {4 5 6 7} { lappend names {*}[switch_group $number] }

set slot_count   [llength $names]
set placed_count [llength [lsearch -all -inline -not -exact $names $gap]]
set south_count  [expr {-$line_count}]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] ni {POWER GROUND}} { incr south_count }
}
if {$placed_count != $south_count} {
    utl::error FLW 1021 "South edge: $placed_count pins grouped, $south_count expected"
}
if {$slot_count > [llength $tracks]} {
    utl::error FLW 1022 "South edge: $placed_count pins and [expr {$slot_count - $placed_count}] empty slots, [llength $tracks] free tracks"
}

# Pins and empty slots spread evenly over the free tracks
set step [expr {double([llength $tracks]) / $slot_count}]
set index 0
foreach name $names {
    lassign [lindex $tracks [expr {int(($index + 0.5) * $step)}]] x layer
    if {$name ne $gap} { place_at $name $layer $x 0 south }
    incr index
}
utl::info FLW 1023 [format "South edge: %d pins and %d empty slots on %d free M5/M7 tracks (%.0f%%), spine %.3f to %.3f um" \
    $placed_count [expr {$slot_count - $placed_count}] [llength $tracks] [expr {100.0 / $step}] \
    [ord::dbu_to_microns $spine_west] [ord::dbu_to_microns $spine_east]]
