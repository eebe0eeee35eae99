# ======================================================================
# partition_place.tcl    Two columns of four link_port partitions
# ======================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set strip  $::env(LINE_STRIP)
set core_x [expr {[ord::dbu_to_microns [$core xMin]] + $strip}]
set core_r [expr {[ord::dbu_to_microns [$core xMax]] - $strip}]

# Each column stands LINE_STRIP inside the core, beside the rows of its
# line buffers. Ports 0 to 3 climb the west column in R0. Ports 4 to 7
# descend the east column in MY, so that port 7 stands at the south and
# the switch buses of both columns nest at the south edge. place_macro
# puts the mirrored copies' pins on the top's tracks.
set placed 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "link_port"} continue
    if {![regexp {^u_port(\d)$} [$inst getName] -> number]} {
        utl::error FLW 1010 "Partition [$inst getName] has no port number"
    }
    set width  [ord::dbu_to_microns [$master getWidth]]
    set height [ord::dbu_to_microns [$master getHeight]]
    set row    [expr {$number < 4 ? $number : 7 - $number}]
    set y      [expr {$::env(EDGE_STRIP) + $row * ($height + $::env(PARTITION_CHANNEL))}]
    if {$number < 4} {
        place_macro -macro_name [$inst getName] -location [list $core_x $y] -orientation R0
    } else {
        # Aimed one M5 pitch inside the strip, so that the snap to the
        # tracks cannot push the mirrored copy into it
        place_macro -macro_name [$inst getName] -location [list [expr {$core_r - $width - 0.048}] $y] \
            -orientation MY
    }
    $inst setPlacementStatus LOCKED
    set box [$inst getBBox]
    utl::info FLW 1011 [format "%-8s %-3s %9.3f %9.3f" [$inst getName] [$inst getOrient] \
        [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    incr placed
}
if {$placed != 8} {
    utl::error FLW 1012 "Expected 8 partitions, found $placed"
}
