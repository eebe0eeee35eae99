# ======================================================================
# m6_over_partitions.tcl    M6 tracks and top wiring over the partitions
# ======================================================================

set database $::env(M6_TOP_ODB)
if {![file isfile $database] || [file size $database] == 0} {
    puts "FAIL  m6-over-partitions  $database not found or empty, route the top first"
    exit 1
}
source [file join [file dirname [info script]] .. flow scripts abstract_lef.tcl]
read_db $database
set block [ord::get_db_block]
set layer [[ord::get_db_tech] findLayer M6]
set dbu   [$block getDbUnitsPerMicron]
set half  [expr {[$layer getWidth] / 2}]
set keep  [expr {$half + [$layer getSpacing]}]
puts "database $database"

proc microns {value} {
    global dbu
    return [expr {double($value) / $dbu}]
}

foreach y [[$block findTrackGrid $layer] getGridY] { set top_track($y) 1 }

# ----------------------------------------------------------------------
# Top wiring on M6
# ----------------------------------------------------------------------

set guides {}
set wires  {}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    foreach guide [$net getGuides] {
        if {[$guide getLayer] eq $layer} {
            set box [$guide getBox]
            lappend guides [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} { lappend wires {*}[wire_boxes $wire $layer] }
}

# Length of horizontal shapes inside a box, and their count
proc inside {shapes box} {
    lassign $box left bottom right top
    set length 0
    set count 0
    foreach shape $shapes {
        lassign $shape x1 y1 x2 y2
        if {$x2 <= $left || $x1 >= $right || $y2 <= $bottom || $y1 >= $top} continue
        incr count
        set length [expr {$length + min($x2, $right) - max($x1, $left)}]
    }
    return [list $count $length]
}

# ----------------------------------------------------------------------
# Each partition
# ----------------------------------------------------------------------

# A top track over a partition is open when no M6 shape of the
# partition's LEF comes within a wire's width and spacing of it
puts [format "%-8s %-3s %8s %8s %7s %6s %7s %9s %9s" partition orient "x um" "y um" tracks open guides "guide um" "wire um"]
set partitions 0
set closed_total 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] || [$master getName] ne "link_port"} continue
    incr partitions
    set box [$inst getBBox]
    set orient [$inst getOrient]
    if {$orient ni {R0 MY MX R180}} {
        puts "FAIL  m6-over-partitions  [$inst getName] is turned ($orient), its M6 runs across the top's"
        exit 1
    }
    set blocked {}
    foreach shape [concat [$master getObstructions] \
            [join [lmap mterm [$master getMTerms] {join [lmap mpin [$mterm getMPins] {$mpin getGeometry}]}]]] {
        if {[$shape getTechLayer] ne $layer} continue
        if {$orient in {R0 MY}} {
            lappend blocked [list [expr {[$box yMin] + [$shape yMin]}] [expr {[$box yMin] + [$shape yMax]}]]
        } else {
            lappend blocked [list [expr {[$box yMax] - [$shape yMax]}] [expr {[$box yMax] - [$shape yMin]}]]
        }
    }
    set tracks 0
    set open {}
    foreach y [lsort -integer [array names top_track]] {
        if {$y - $half < [$box yMin] || $y + $half > [$box yMax]} continue
        incr tracks
        set free 1
        foreach span $blocked {
            lassign $span low high
            if {$y > $low - $keep && $y < $high + $keep} { set free 0; break }
        }
        if {$free} { lappend open $y }
    }
    set box_list [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    lassign [inside $guides $box_list] guide_count guide_length
    lassign [inside $wires $box_list] wire_count wire_length
    puts [format "%-8s %-3s %8.3f %8.3f %7d %6d %7d %9.0f %9.0f" [$inst getName] $orient \
        [microns [$box xMin]] [microns [$box yMin]] $tracks [llength $open] \
        $guide_count [microns $guide_length] [microns $wire_length]]
    if {![llength $open]} { incr closed_total }
}

puts ""
puts [format "M6 guides %d, M6 wire shapes %d over the whole top" [llength $guides] [llength $wires]]
if {$partitions == 0} {
    puts "FAIL  m6-over-partitions  no link_port instance in $database"
    exit 1
}
if {$closed_total} {
    puts "FAIL  m6-over-partitions  $closed_total partitions leave the top no M6 track"
    exit 1
}
puts "PASS  m6-over-partitions  every partition leaves M6 tracks open to the top"
