# ======================================================================
# check_vt.tcl    SLVT share and utilization of a placed level
# ======================================================================

proc finish {verdict detail} {
    puts [format "%-5s check-vt  %s" $verdict $detail]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach name {VT_ODB VT_LIMIT} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { finish FAIL "$name not set" }
}
set database $::env(VT_ODB)
set limit    $::env(VT_LIMIT)
if {![file exists $database]} { finish FAIL "database $database not found" }
if {![string is double -strict $limit]} { finish FAIL "limit $limit is not a number" }
if {[catch {read_db $database} message]} { finish FAIL "cannot read $database: $message" }

set block [ord::get_db_block]
if {$block eq "NULL"} { finish FAIL "no block in $database" }

# ----------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------

# Taps, fillers and decaps carry no logic, so they are left out of the
# share; the flavour is the suffix of the ASAP7 cell name
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set cell_area  0.0
set macro_area 0.0
set unknown    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        continue
    }
    if {[regexp {^(FILLER|DECAP)} $name]} continue
    set cell_area [expr {$cell_area + $area}]
    if {[$master getType] eq "CORE_WELLTAP"} continue
    if {![regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> flavour]} {
        lappend unknown $name
        continue
    }
    dict incr counts $flavour
}
if {[llength $unknown]} {
    finish FAIL "cells of no known flavour: [lsort -unique $unknown]"
}

set cells 0
dict for {flavour count} $counts { incr cells $count }
if {$cells == 0} { finish FAIL "no logic cells in $database" }
set share [expr {100.0 * [dict get $counts SL] / $cells}]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Standard-cell plus macro area over core area, as the floorplan defines it
set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} { finish FAIL "core area of $database is empty" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

puts [format "database     %s" $database]
puts [format "cells        %d  (RVT %d, LVT %d, SLVT %d, SRAM %d)" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM]]
puts [format "utilization  %.1f%%  (cells %.0f um2, macros %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]

set detail [format "SLVT %.2f%% of %d cells (limit %s%%), utilization %.1f%%" \
    $share $cells $limit $utilization]
if {$utilization > 100.0} { finish FAIL "$detail, cells overfill the core" }
if {$share > $limit} { finish FAIL $detail }
finish PASS $detail
