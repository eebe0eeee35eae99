# ======================================================================
# check_vt.tcl    SLVT share, layers and channels of a level
# ======================================================================

set failures {}
proc fail {detail} {
    lappend ::failures $detail
}

proc finish {verdict detail} {
    puts [format "%-5s check-vt  %s" $verdict $detail]
    exit [expr {$verdict eq "PASS" ? 0 : 1}]
}

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

foreach name {VT_ODB VT_LIMIT VT_SIGNAL_LAYER} {
    if {![info exists ::env($name)] || $::env($name) eq ""} { finish FAIL "$name not set" }
}
set database      $::env(VT_ODB)
set limit         $::env(VT_LIMIT)
set signal_layer  $::env(VT_SIGNAL_LAYER)
set supply_layers [expr {[info exists ::env(VT_SUPPLY_LAYERS)] ? $::env(VT_SUPPLY_LAYERS) : ""}]
set channel_limit [expr {[info exists ::env(VT_CHANNEL_LIMIT)] ? $::env(VT_CHANNEL_LIMIT) : ""}]
if {![file exists $database]} { finish FAIL "database $database not found" }
foreach value [list $limit {*}$channel_limit] {
    if {![string is double -strict $value]} { finish FAIL "limit $value is not a number" }
}
if {[catch {read_db $database} message]} { finish FAIL "cannot read $database: $message" }

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
if {$block eq "NULL"} { finish FAIL "no block in $database" }
foreach name [list $signal_layer {*}$supply_layers] {
    if {[$tech findLayer $name] eq "NULL"} { finish FAIL "no layer $name in $database" }
}
puts [format "database     %s  (%s)" $database [$block getName]]

# ----------------------------------------------------------------------
# Cells by threshold voltage
# ----------------------------------------------------------------------

# Taps, fillers and decaps carry no logic, so they are left out of the
# share; the flavour is the suffix of the ASAP7 cell name. Partitions
# placed at the top are blocks, counted by their own level's check.
set counts [dict create R 0 L 0 SL 0 SRAM 0]
set blocks [dict create]
set cell_area  0.0
set macro_area 0.0
set unknown    {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name   [$master getName]
    set area   [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
        dict incr blocks $name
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
if {[llength $unknown]} { fail "cells of no known flavour: [lsort -unique $unknown]" }

set cells 0
dict for {flavour count} $counts { incr cells $count }
set share [expr {$cells ? 100.0 * [dict get $counts SL] / $cells : 0.0}]
puts [format "cells        %d  (RVT %d, LVT %d, SLVT %d, SRAM %d), SLVT %.2f%% (limit %s%%)" $cells \
    [dict get $counts R] [dict get $counts L] [dict get $counts SL] [dict get $counts SRAM] $share $limit]
set listed {}
dict for {name count} $blocks { lappend listed "$count $name" }
if {[llength $listed]} { puts [format "blocks       %s, by area only" [join $listed ", "]] }
if {[dict exists $blocks link_port]} {
    puts "blocks       the partitions' cells are counted by check-vt-link_port, not here"
}
if {$cells == 0} {
    fail "no logic cells"
} elseif {$share > $limit} {
    fail [format "SLVT %.2f%% over %s%%" $share $limit]
}

# ----------------------------------------------------------------------
# Utilization
# ----------------------------------------------------------------------

# Standard-cell plus block area over core area
set core      [$block getCoreArea]
set core_area [expr {[microns [$core dx]] * [microns [$core dy]]}]
if {$core_area <= 0} { finish FAIL "core area of $database is empty" }
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "utilization  %.1f%%  (cells %.0f um2, blocks %.0f um2, core %.0f um2)" \
    $utilization $cell_area $macro_area $core_area]
if {$utilization > 100.0} { fail "cells overfill the core" }

# ----------------------------------------------------------------------
# Routing layers
# ----------------------------------------------------------------------

# Signal wires stay at or below VT_SIGNAL_LAYER. Any shape above it must
# be a supply strap on one of VT_SUPPLY_LAYERS, each of which must hold
# at least one.
set top_level  [[$tech findLayer $signal_layer] getRoutingLevel]
set end_decode $odb::dbWireDecoder_END_DECODE
set shape_ops  [lmap op {PATH SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT} { set odb::dbWireDecoder_$op }]
set decoder    [odb::new_dbWireDecoder]
set signal_nets [dict create]
set routed 0
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    incr routed
    set used {}
    $decoder begin $wire
    while {[set opcode [$decoder next]] != $end_decode} {
        if {$opcode in $shape_ops} { lappend used [[$decoder getLayer] getName] }
    }
    foreach layer [lsort -unique $used] { dict incr signal_nets $layer }
}

set supply_shapes [dict create]
set stray {}
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
                set layer [$via getTopLayer]
            } else {
                set layer [$box getTechLayer]
                if {$supply} { dict incr supply_shapes [$layer getName] }
            }
            if {[$layer getRoutingLevel] > $top_level &&
                (!$supply || [$layer getName] ni $supply_layers)} {
                lappend stray "[$net getName] [$layer getName]"
            }
        }
    }
}

set listed {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $signal_nets $name]} { lappend listed "$name [dict get $signal_nets $name]" }
}
puts [format "layers       %d routed signal nets, by layer: %s" $routed [join $listed ", "]]
set listed {}
foreach layer [$tech getLayers] {
    set name [$layer getName]
    if {[dict exists $supply_shapes $name]} { lappend listed "$name [dict get $supply_shapes $name]" }
}
puts [format "layers       supply wires by layer: %s" [join $listed ", "]]

set high {}
dict for {name count} $signal_nets {
    if {[[$tech findLayer $name] getRoutingLevel] > $top_level} { lappend high $name }
}
if {$routed == 0} {
    fail "no routed signal net"
} elseif {[llength $high]} {
    fail "signal wires above $signal_layer on [lsort $high]"
}
if {[llength $stray]} {
    fail "[llength $stray] shapes above $signal_layer off the supply layers, first [lindex $stray 0]"
}
foreach name $supply_layers {
    if {![dict exists $supply_shapes $name]} { fail "no supply strap on $name" }
}

# ----------------------------------------------------------------------
# Channels between partitions
# ----------------------------------------------------------------------

# Partitions that overlap in x form a column; the gap between each one
# and the next above it is a plain channel. The spine between the two
# columns is not a channel and is only reported.
if {$channel_limit ne ""} {
    set boxes {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getName] ne "link_port"} continue
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set widest 0.0
    set gaps {}
    foreach lower $boxes {
        lassign $lower name x0 y0 x1 y1
        set next ""
        foreach upper $boxes {
            lassign $upper other u0 v0 u1 v1
            if {$other eq $name || $u0 >= $x1 || $x0 >= $u1 || $v0 < $y1} continue
            if {$next eq "" || $v0 < [lindex $next 1]} { set next [list $other $v0] }
        }
        if {$next eq ""} continue
        set gap [microns [expr {[lindex $next 1] - $y1}]]
        lappend gaps [format "%s-%s %.3f" $name [lindex $next 0] $gap]
        if {$gap > $widest} { set widest $gap }
    }
    set columns [lsort -integer -unique [lmap box $boxes { lindex $box 1 }]]
    set spine "not measured, [llength $columns] column edges"
    if {[llength $columns] == 2} {
        set west [lsearch -inline -index 1 $boxes [lindex $columns 0]]
        set east [lsearch -inline -index 1 $boxes [lindex $columns 1]]
        set spine [format "%.3f um" [microns [expr {[lindex $east 1] - [lindex $west 3]}]]]
    }
    puts [format "channels     %d partitions, widest %.3f um (limit %s um), spine %s" \
        [llength $boxes] $widest $channel_limit $spine]
    puts [format "channels     %s" [join $gaps ", "]]
    if {[llength $boxes] != 8} {
        fail "[llength $boxes] partitions placed, expected 8"
    } elseif {[llength $gaps] != 6} {
        fail "[llength $gaps] channels found, expected 6"
    } elseif {$widest > $channel_limit} {
        fail [format "channel of %.3f um over %s um" $widest $channel_limit]
    }
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

set detail [format "%s: SLVT %.2f%% of %d cells, utilization %.1f%%, signals to %s" \
    [$block getName] $share $cells $utilization $signal_layer]
if {$channel_limit ne ""} { append detail [format ", channels to %.3f um" $widest] }
if {[llength $failures]} { finish FAIL "$detail; [join $failures {; }]" }
finish PASS $detail
