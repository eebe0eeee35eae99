# ======================================================================
# core_size.tcl    Core and die outline from the synthesized area
# ======================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Synthesized area
# Every flop is counted at the area of its scan twin, because the swap
# follows straight after the floorplan.
set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set twin   [regsub {^DFFHQN} [$master getName] SDFH]
    if {$twin ne [$master getName]} {
        set master [[ord::get_db] findMaster $twin]
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Core outline on the site grid
foreach lib [[ord::get_db] getLibs] {
    set site [$lib findSite $::env(PLACE_SITE)]
    if {$site ne "NULL"} break
}
set site_width  [expr {double([$site getWidth]) / $dbu}]
set row_height  [expr {double([$site getHeight]) / $dbu}]

set core_area   [expr {($cell_area + $macro_area) / $::env(CORE_TARGET_UTIL)}]
set core_width  [expr {sqrt($core_area / $::env(CORE_ASPECT))}]
set core_width  [expr {ceil($core_width / $site_width) * $site_width}]
set core_height [expr {ceil($core_area / $core_width / $row_height) * $row_height}]

set margin      $::env(CORE_EDGE_MARGIN)
set die_width   [expr {$core_width + 2 * $margin}]
set die_height  [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin $margin \
    [expr {$margin + $core_width}] [expr {$margin + $core_height}]]

puts [format "Core size: cells %.1f um2, macros %.1f um2, target %.0f%%" \
    $cell_area $macro_area [expr {100 * $::env(CORE_TARGET_UTIL)}]]
puts [format "Core size: %.3f x %.3f um, utilization %.1f%%" $core_width $core_height \
    [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]
