# ======================================================================
# macro_place.tcl    Replay band at the line edge, register files at spine
# ======================================================================

set block  [ord::get_db_block]
set core   [$block getCoreArea]
set dbu    [$block getDbUnitsPerMicron]
set core_x [expr {double([$core xMin]) / $dbu}]
set core_y [expr {double([$core yMin]) / $dbu}]
set core_w [expr {double([$core dx]) / $dbu}]
set core_h [expr {double([$core dy]) / $dbu}]

# Origins go on the site grid in x, and in y on a multiple of 2.16 um,
# which is both a row boundary and an M4 track, so that the macros' M4
# pins land on tracks.
proc snap {value step} {
    return [expr {floor($value / $step + 1e-6) * $step}]
}

# Macros by master
set replay  {}
set staging {}
set pool    {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    switch [[$inst getMaster] getName] {
        fakeram_256x128 {
            regexp {g_bank\\?\[(\d+)\\?\].*g_column\\?\[(\d+)\\?\]} $name -> bank column
            lappend replay [list $column $bank $name]
        }
        fakeregfile_128x64 {
            regexp {g_column\\?\[(\d+)\\?\]} $name -> column
            if {[string match $::env(STAGING_PATTERN) $name]} {
                lappend staging [list $column $name]
            } elseif {[string match $::env(POOL_PATTERN) $name]} {
                lappend pool [list $column $name]
            } else {
                utl::error FLW 901 "Register file $name is neither staging nor pool"
            }
        }
    }
}
if {[llength $replay] != 4 || [llength $staging] != 4 || [llength $pool] != 4} {
    utl::error FLW 902 "Expected 4 replay, 4 staging and 4 pool macros, found\
        [llength $replay], [llength $staging] and [llength $pool]"
}

# ----------------------------------------------------------------------
# Replay band
# ----------------------------------------------------------------------

# One pair for each 128-bit half of the beat, its two banks back to
# back: bank 0 in R0 with pins to the west, bank 1 in MY with pins to
# the east. The band stands flush with the top of the core (transmit
# half) and leaves the strip below it to the receive path.
set ram_master [[ord::get_db] findMaster fakeram_256x128]
set ram_w      [expr {double([$ram_master getWidth]) / $dbu}]
set ram_h      [expr {double([$ram_master getHeight]) / $dbu}]
set pair_pitch [expr {2 * $ram_w + $::env(REPLAY_PAIR_GAP)}]
set band_y     [snap [expr {$core_y + $core_h - $ram_h}] 2.16]

foreach entry $replay {
    lassign $entry column bank name
    set x [snap [expr {$::env(LINE_STRIP) + $column * $pair_pitch}] 0.054]
    if {$bank == 1} {
        set x [expr {ceil(($x + $ram_w) / 0.054 - 1e-6) * 0.054}]
    }
    set x [expr {$core_x + $x}]
    set inst [$block findInst $name]
    $inst setOrient [expr {$bank == 0 ? "R0" : "MY"}]
    $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $band_y]
}

# ----------------------------------------------------------------------
# Register files
# ----------------------------------------------------------------------

# Four columns along the spine strip, column 0 nearest the spine. Each
# column holds a staging file flush with the top and a pool file flush
# with the bottom, all in R0 so that their pins face the interior
# across a channel.
set file_master [[ord::get_db] findMaster fakeregfile_128x64]
set file_w      [expr {double([$file_master getWidth]) / $dbu}]
set file_h      [expr {double([$file_master getHeight]) / $dbu}]
set top_y       [snap [expr {$core_y + $core_h - $file_h}] 2.16]

foreach {group y} [list $staging $top_y $pool $core_y] {
    foreach entry $group {
        lassign $entry column name
        set x [expr {$core_w - $::env(SPINE_STRIP) - ($column + 1) * $file_w \
            - $column * $::env(REGFILE_CHANNEL)}]
        set x [expr {$core_x + [snap $x 0.054]}]
        set inst [$block findInst $name]
        $inst setOrient R0
        $inst setLocation [ord::microns_to_dbu $x] [ord::microns_to_dbu $y]
    }
}

foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus LOCKED
        set box [$inst getBBox]
        utl::info FLW 903 [format "%-40s %-3s %8.3f %8.3f" [$inst getName] [$inst getOrient] \
            [ord::dbu_to_microns [$box xMin]] [ord::dbu_to_microns [$box yMin]]]
    }
}
