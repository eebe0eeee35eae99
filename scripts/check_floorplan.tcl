# ======================================================================
# check_floorplan.tcl    Placed partition against floorplan and scan targets
# ======================================================================

set failures 0
proc check {name ok detail} {
    global failures
    puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Newest placed database, global or detailed, unless one is named
set stages {3_place.odb 3_3_place_gp.odb}
if {[info exists ::env(CHECK_DB)]} { set stages [list $::env(CHECK_DB)] }
set candidates {}
foreach stage $stages {
    set path $::env(RESULTS_DIR)/$stage
    if {[file exists $path]} { lappend candidates [list [file mtime $path] $path] }
}
if {![llength $candidates]} {
    puts "FAIL  database                     no placed database in $::env(RESULTS_DIR)"
    exit 1
}
set database [lindex [lsort -integer -decreasing -index 0 $candidates] 0 1]
puts "Checking $database"
read_db $database

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set die   [$block getDieArea]
set core  [$block getCoreArea]

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Starting utilization: synthesized cells, flops at their scan twin's
# area, and macros, over the core
set synth [odb::dbDatabase_create]
odb::read_db $synth $::env(RESULTS_DIR)/1_synth.odb
set start_area 0.0
foreach inst [[[$synth getChip] getBlock] getInsts] {
    set master [$inst getMaster]
    set twin [$synth findMaster [regsub {^DFFHQN} [$master getName] SDFH]]
    if {$twin ne "NULL"} { set master $twin }
    set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core_area  [expr {[microns [$core dx]] * [microns [$core dy]]}]
set start_util [expr {$start_area / $core_area}]
check "starting utilization" [expr {abs($start_util - $::env(CORE_TARGET_UTIL)) <= 0.01}] \
    [format "%.1f%% (target %.0f%%), core %.2f x %.2f um" [expr {100 * $start_util}] \
    [expr {100 * $::env(CORE_TARGET_UTIL)}] [microns [$core dx]] [microns [$core dy]]]

set placed_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(FILLER|DECAP)} [$master getName]]} continue
    set placed_area [expr {$placed_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
puts [format "info  %-28s %.1f%%" "utilization of the database" [expr {100 * $placed_area / $core_area}]]

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set site_width [microns [[lindex [$block getRows] 0] getSpacing]]
set row_height [microns [[[lindex [$block getRows] 0] getSite] getHeight]]
set die_middle_x  [expr {([$die xMin] + [$die xMax]) / 2}]
set core_middle_y [expr {([$core yMin] + [$core yMax]) / 2}]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
check "macro count" [expr {[llength $macros] == 12}] "[llength $macros] macros"

foreach inst $macros {
    set name   [$inst getName]
    set master [[$inst getMaster] getName]
    set box    [$inst getBBox]
    set orient [$inst getOrient]
    set fixed  [expr {[$inst getPlacementStatus] in {LOCKED FIRM}}]
    set inside [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] &&
                      [$box yMin] >= [$core yMin] && [$box yMax] <= [$core yMax]}]
    set x_steps [expr {([microns [$box xMin]] - [microns [$core xMin]]) / $site_width}]
    set y_steps [expr {([microns [$box yMin]] - [microns [$core yMin]]) / $row_height}]
    set on_grid [expr {abs($x_steps - round($x_steps)) < 1e-3 && abs($y_steps - round($y_steps)) < 1e-3}]
    check "macro placed" [expr {$fixed && $inside && $on_grid}] \
        "$name fixed $fixed, in core $inside, on grid $on_grid"

    set overlap {}
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend overlap [$other getName]
        }
    }
    check "macro overlap" [expr {![llength $overlap]}] "$name $overlap"

    if {$master eq "fakeram_256x128"} {
        # Back-to-back pairs at the line edge: R0 (pins west) with an MY
        # partner (pins east) against its east edge
        set side [expr {[$box xMax] <= $die_middle_x}]
        set partner 0
        foreach other $macros {
            set other_box [$other getBBox]
            if {[[$other getMaster] getName] ne $master || [$other_box yMin] != [$box yMin]} continue
            if {$orient eq "R0" && [$other getOrient] eq "MY" &&
                [$other_box xMin] - [$box xMax] >= 0 && [microns [expr {[$other_box xMin] - [$box xMax]}]] < $site_width} {
                set partner 1
            }
            if {$orient eq "MY" && [$other getOrient] eq "R0" &&
                [$box xMin] - [$other_box xMax] >= 0 && [microns [expr {[$box xMin] - [$other_box xMax]}]] < $site_width} {
                set partner 1
            }
        }
        check "replay orientation" [expr {$orient in {R0 MY} && $side && $partner}] \
            "$name $orient, west half $side, back to back $partner"
    } else {
        set upper [expr {[$box yMin] >= $core_middle_y}]
        set lower [expr {[$box yMax] <= $core_middle_y}]
        set half  [expr {[string match *staging* $name] ? $upper : ([string match *pool* $name] ? $lower : 0)}]
        check "register file orientation" [expr {$orient eq "R0" && [$box xMin] >= $die_middle_x && $half}] \
            "$name $orient, east half [expr {[$box xMin] >= $die_middle_x}], own half $half"
    }
}

# ----------------------------------------------------------------------
# Keep-outs
# ----------------------------------------------------------------------

# Rows hold the keep-outs at every stage: no row may enter one. Cells
# are held to them once they are legalized, since a global placement
# still overlaps the edges.
set halo_x [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_X)]
set halo_y [ord::microns_to_dbu $::env(MACRO_ROWS_HALO_Y)]
proc in_keep_out {box macros halo_x halo_y} {
    foreach macro $macros {
        set keep [$macro getBBox]
        if {[$box xMin] < [$keep xMax] + $halo_x && [$keep xMin] - $halo_x < [$box xMax] &&
            [$box yMin] < [$keep yMax] + $halo_y && [$keep yMin] - $halo_y < [$box yMax]} {
            return [$macro getName]
        }
    }
    return ""
}

set rows_in 0
foreach row [$block getRows] {
    if {[in_keep_out [$row getBBox] $macros $halo_x $halo_y] ne ""} { incr rows_in }
}
set legal [expr {![string match *place_gp* $database]}]
set intruders 0
if {$legal} {
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set macro [in_keep_out [$inst getBBox] $macros $halo_x $halo_y]
        if {$macro ne ""} {
            incr intruders
            if {$intruders <= 5} { puts "      [$inst getName] inside the keep-out of $macro" }
        }
    }
}
check "macro keep-outs" [expr {$rows_in == 0 && $intruders == 0}] \
    [format "%s x %s um: %d rows, %s" $::env(MACRO_ROWS_HALO_X) $::env(MACRO_ROWS_HALO_Y) $rows_in \
    [expr {$legal ? "$intruders cells inside" : "cells not legalized yet"}]]

# ----------------------------------------------------------------------
# Pins
# ----------------------------------------------------------------------

# Side and layers of each port group
set groups {
    {line_*                          west  {M4 M6}}
    {{sw_* link_clk port_rst_n scan_en test_mode} east {M4 M6}}
    {{ring_up_in_* ring_down_out_* scan_in*}  south {M5}}
    {{ring_up_out_* ring_down_in_* scan_out*} north {M5}}
}
set pins {}
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set name [$bterm getName]
    set bpins [$bterm getBPins]
    if {![llength $bpins]} {
        check "pin placed" 0 "$name has no pin"
        continue
    }
    set box [lindex [[lindex $bpins 0] getBoxes] 0]
    set layer [[$box getTechLayer] getName]
    set side ""
    if {[$box xMin] == [$die xMin]} { set side west }
    if {[$box xMax] == [$die xMax]} { set side east }
    if {[$box yMin] == [$die yMin]} { set side south }
    if {[$box yMax] == [$die yMax]} { set side north }
    set want ""
    foreach group $groups {
        lassign $group patterns edge layers
        foreach pattern $patterns {
            if {[string match $pattern $name] && $want eq ""} { set want [list $edge $layers] }
        }
    }
    if {$want eq ""} {
        check "pin side" 0 "$name belongs to no port group"
        continue
    }
    lassign $want edge layers
    if {$side ne $edge || $layer ni $layers} {
        check "pin side" 0 "$name on $side $layer, wanted $edge [join $layers /]"
    }
    dict set pins $name [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}] $side $layer]
}
check "pin sides and layers" 1 "[dict size $pins] signal pins checked one by one above"

# Each bus from south to north, or from west to east on the north and
# south edges
set buses {}
dict for {name place} $pins {
    if {[regexp {^(.*)\[(\d+)\]$} $name -> bus index]} { dict lappend buses $bus [list $index {*}$place] }
}
set disordered {}
dict for {bus bits} $buses {
    set bits [lsort -integer -index 0 $bits]
    set along [expr {[lindex $bits 0 3] in {west east} ? 2 : 1}]
    set last -1
    foreach bit $bits {
        if {[lindex $bit $along] <= $last} { lappend disordered $bus; break }
        set last [lindex $bit $along]
    }
}
check "bus bit order" [expr {![llength $disordered]}] "[dict size $buses] buses, out of order: $disordered"

lassign [dict get $pins link_clk] clock_x clock_y clock_side
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
check "clock pin" [expr {$clock_side eq "east" && abs($clock_y - $middle) <= [ord::microns_to_dbu 2.0]}] \
    [format "%s edge, %.2f um from the middle" $clock_side [microns [expr {abs($clock_y - $middle)}]]]

# ----------------------------------------------------------------------
# Routing layers and the M6 reservation
# ----------------------------------------------------------------------

check "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M6"}] \
    "$::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER)"

set m6      [$tech findLayer M6]
set pitch   [$m6 getPitch]
set offset  [ord::microns_to_dbu 0.016]
set tracks  [[$block findTrackGrid $m6] getGridY]
set phases  {0 0 0}
foreach y $tracks { lset phases [expr {(($y - $offset) / $pitch) % 3}] [expr {[lindex $phases [expr {(($y - $offset) / $pitch) % 3}]] + 1}] }
set reserved [lsearch -exact $phases 0]
set full     [expr {([$die dy] - $offset) / $pitch + 1}]
check "M6 reserved tracks" [expr {$reserved >= 0 && abs(3.0 * [llength $tracks] - 2.0 * $full) <= 6}] \
    "[llength $tracks] of $full M6 tracks to the partition, free phase $reserved"

# No M6 shape of the partition within a wire's spacing of a reserved track
set clash 0
set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {![$box isVia] && [$box getTechLayer] eq $m6} { lappend shapes [list [$box yMin] [$box yMax]] }
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box getTechLayer] eq $m6} { lappend shapes [list [$box yMin] [$box yMax]] }
        }
    }
}
set keep [expr {[$m6 getWidth] / 2 + [$m6 getSpacing]}]
foreach shape $shapes {
    lassign $shape low high
    set first [expr {int(floor(double($low - $keep - $offset) / $pitch))}]
    for {set track $first} {$offset + $track * $pitch <= $high + $keep} {incr track} {
        set centre [expr {$offset + $track * $pitch}]
        if {$track % 3 == $reserved && $centre > $low - $keep && $centre < $high + $keep} { incr clash }
    }
}
check "M6 reservation clear" [expr {$clash == 0}] "[llength $shapes] M6 straps and pins, $clash on reserved tracks"

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set open_supply 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne [$iterm getSigType]} {
            incr open_supply
            if {$open_supply <= 5} { puts "      [$inst getName]/[[$iterm getMTerm] getName] has no supply" }
        }
    }
}
set pinned {}
foreach net_name {VDD VSS} {
    set bterm [$block findBTerm $net_name]
    lappend pinned [expr {$bterm ne "NULL" && [llength [$bterm getBPins]] > 0}]
}
check "supply connections" [expr {$open_supply == 0 && "0" ni $pinned}] \
    "$open_supply supply pins open, VDD and VSS pins [join $pinned /]"

# ----------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------

set scan 0
set plain {}
set open_enable 0
set open_input 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
        incr scan
        if {[[$inst findITerm SE] getNet] eq "NULL"} { incr open_enable }
        if {[[$inst findITerm SI] getNet] eq "NULL"} { incr open_input }
    } elseif {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master]} {
        lappend plain [$inst getName]
    }
}
check "scan flops" [expr {$scan > 0 && ![llength $plain] && $open_enable == 0}] \
    "$scan SDFH, [llength $plain] other registers, $open_enable with SE open"
puts [format "info  %-28s %d scan inputs not stitched yet" "scan chains" $open_input]

puts ""
if {$failures} {
    puts "check_floorplan: $failures failed"
    exit 1
}
puts "check_floorplan: all passed"
