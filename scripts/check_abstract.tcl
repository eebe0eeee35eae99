# ======================================================================
# check_abstract.tcl    Partition LEF against its reserved M6 tracks
# ======================================================================

set failures 0
proc check {name ok detail} {
    global failures
    puts [format "%-5s %-28s %s" [expr {$ok ? "pass" : "FAIL"}] $name $detail]
    if {!$ok} { incr failures }
}

proc stop {message} {
    puts "FAIL  check-abstract  $message"
    exit 1
}

set lef      $::env(ABSTRACT_LEF)
set database $::env(ABSTRACT_ODB)
foreach file [list $lef $database] {
    if {![file isfile $file] || [file size $file] == 0} { stop "$file not found or empty" }
}
puts "database $database"
puts "abstract $lef"

source [file join [file dirname [info script]] .. flow scripts abstract_lef.tcl]
read_db $database
set block [ord::get_db_block]
read_lef $lef
set master [[ord::get_db] findMaster [$block getName]]
if {$master eq "NULL"} { stop "$lef holds no cell [$block getName]" }

set layer [[ord::get_db_tech] findLayer M6]
set die   [$block getDieArea]
set dbu   [$block getDbUnitsPerMicron]
set pitch [$layer getPitch]
set half  [expr {[$layer getWidth] / 2}]

check "outline" [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy]}] \
    [format "LEF %.3f x %.3f um, die %.3f x %.3f um" [expr {double([$master getWidth]) / $dbu}] \
    [expr {double([$master getHeight]) / $dbu}] [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}]]

# ----------------------------------------------------------------------
# Reserved tracks of the database
# ----------------------------------------------------------------------

lassign [m6_track_split $block $layer] origin free reserved
set total [expr {[llength $free] + [llength $reserved]}]
set phase -1
if {[llength $reserved]} {
    set phase [expr {(([lindex $reserved 0] - $origin) / $pitch) % 3}]
}
check "reserved tracks" [expr {$phase == $::env(M6_RESERVED_PHASE) && abs(3 * [llength $reserved] - $total) <= 3}] \
    "[llength $reserved] of $total M6 tracks, phase $phase (M6_RESERVED_PHASE $::env(M6_RESERVED_PHASE))"
foreach y $reserved { set open($y) 1 }

# ----------------------------------------------------------------------
# M6 shapes of the LEF, in die coordinates
# ----------------------------------------------------------------------

set shapes {}
foreach box [$master getObstructions] {
    if {[$box getTechLayer] eq $layer} {
        lappend shapes [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
            [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}] obstruction]
    }
}
set obstructions [llength $shapes]
foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            if {[$box getTechLayer] eq $layer} {
                lappend shapes [list [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
                    [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}] [$mterm getName]]
            }
        }
    }
}
check "M6 obstruction" [expr {$obstructions > 0}] "$obstructions M6 obstruction shapes, [expr {[llength $shapes] - $obstructions}] M6 pin shapes"

# ----------------------------------------------------------------------
# Reserved tracks open
# ----------------------------------------------------------------------

# A shape closes a reserved track when a wire of M6 width on the track
# would stand closer to it than the spacing its own width asks. The tech
# sets USEMINSPACING OBS OFF, so an obstruction is spaced by its width.
set closed {}
foreach shape $shapes {
    lassign $shape x1 y1 x2 y2 owner
    set width [expr {min($x2 - $x1, $y2 - $y1)}]
    set keep  [expr {$half + [$layer findV55Spacing $width [expr {$x2 - $x1}]]}]
    set first [expr {$origin + (($y1 - $keep - $origin) / $pitch) * $pitch}]
    for {set y $first} {$y < $y2 + $keep} {incr y $pitch} {
        if {[info exists open($y)] && $y > $y1 - $keep && $y < $y2 + $keep} {
            if {![dict exists $closed $y]} { dict set closed $y $owner }
        }
    }
}
set examples {}
foreach y [lrange [lsort -integer [dict keys $closed]] 0 2] {
    lappend examples [format "%.3f (%s)" [expr {double($y - [$die yMin]) / $dbu}] [dict get $closed $y]]
}
check "reserved tracks open" [expr {[dict size $closed] == 0}] \
    "[dict size $closed] of [llength $reserved] reserved tracks covered[expr {[llength $examples] ? ", first at y [join $examples {, }]" : ""}]"

# ----------------------------------------------------------------------
# Partition shapes covered
# ----------------------------------------------------------------------

# Each M6 shape of the database must lie inside one M6 shape of the LEF.
# LEF shapes are filed under every track position they reach.
foreach shape $shapes {
    lassign $shape x1 y1 x2 y2
    for {set index [expr {($y1 - $origin) / $pitch - 1}]} {$index <= ($y2 - $origin) / $pitch + 1} {incr index} {
        lappend filed($index) $shape
    }
}
set bare 0
set count 0
foreach box [block_m6_boxes $block $layer] {
    incr count
    lassign $box x1 y1 x2 y2
    set index [expr {($y1 - $origin) / $pitch}]
    set covered 0
    if {[info exists filed($index)]} {
        foreach shape $filed($index) {
            lassign $shape left bottom right top
            if {$left <= $x1 && $bottom <= $y1 && $x2 <= $right && $y2 <= $top} { set covered 1; break }
        }
    }
    if {!$covered} {
        incr bare
        if {$bare <= 3} {
            puts [format "      bare M6 shape %.3f %.3f %.3f %.3f" {*}[lmap value $box {expr {double($value) / $dbu}}]]
        }
    }
}
check "partition M6 covered" [expr {$count > 0 && $bare == 0}] "$bare of $count M6 shapes of the database outside the LEF's M6 shapes"

puts ""
if {$failures} {
    puts "FAIL  check-abstract  $failures failed"
    exit 1
}
puts "PASS  check-abstract  reserved M6 tracks open, every partition M6 shape covered"
