# ======================================================================
# buffer_roots.tcl    Where the buffers that a stage added were put
# ======================================================================

# A study query, not a check. Reads ROOTS_BEFORE and ROOTS_AFTER, two
# databases of one layout before and after a stage, and lists the
# buffers and delay cells of the second that the first lacks, by the
# driver that each one's input chain starts from (a port, or the first
# cell above it that is not a buffer). A repair that piles its buffers on
# one path shows few drivers with many buffers each; one that spreads
# them shows about one a driver.
#   make buffer-roots ROOTS_BEFORE=... ROOTS_AFTER=...

foreach var {ROOTS_BEFORE ROOTS_AFTER} {
    if {$var eq "ROOTS_AFTER" && [info exists ::env(ROOTS_WRITE_NAMES)]} continue
    if {![info exists ::env($var)] || ![file exists $::env($var)]} {
        puts "ERROR  buffer-roots  $var not set or not found"
        exit 1
    }
}

# ----------------------------------------------------------------------
# Cells of the first database
# ----------------------------------------------------------------------

# One database a session: the first session writes the names of the
# first database's cells to ROOTS_NAMES, the second reads them
if {[info exists ::env(ROOTS_WRITE_NAMES)] && $::env(ROOTS_WRITE_NAMES) eq "1"} {
    read_db $::env(ROOTS_BEFORE)
    set file [open $::env(ROOTS_NAMES) w]
    foreach inst [[ord::get_db_block] getInsts] { puts $file [$inst getName] }
    close $file
    exit 0
}
if {![file exists $::env(ROOTS_NAMES)]} {
    puts "ERROR  buffer-roots  no list of cells at $::env(ROOTS_NAMES)"
    exit 1
}
set before [dict create]
set file [open $::env(ROOTS_NAMES)]
foreach name [split [read $file] \n] {
    if {$name ne ""} { dict set before $name 1 }
}
close $file
if {[dict size $before] == 0} {
    puts "ERROR  buffer-roots  empty list of cells at $::env(ROOTS_NAMES)"
    exit 1
}
read_db $::env(ROOTS_AFTER)
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Driver at the head of a buffer chain
# ----------------------------------------------------------------------

proc ::chain_root {net depth} {
    if {$depth > 500} { return "deeper than 500 stages at [$net getName]" }
    foreach bterm [$net getBTerms] { return "port [$bterm getName]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            return [::chain_root [[$inst findITerm A] getNet] [expr {$depth + 1}]]
        }
        return "[$inst getName]/[[$iterm getMTerm] getName]"
    }
    return "undriven [$net getName]"
}

# ----------------------------------------------------------------------
# New buffers by driver
# ----------------------------------------------------------------------

set added 0
set roots [dict create]
foreach inst [$block getInsts] {
    if {[dict exists $before [$inst getName]]} continue
    if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} continue
    incr added
    dict incr roots [::chain_root [[$inst findITerm A] getNet] 0]
}
set ranked [lsort -integer -decreasing -stride 2 -index 1 $roots]
puts "before: $::env(ROOTS_BEFORE)"
puts "after:  $::env(ROOTS_AFTER)"
puts [format "%-12s %d" "new buffers" $added]
puts [format "%-12s %d" "drivers" [dict size $roots]]
puts "drivers with the most new buffers:"
foreach {root count} [lrange $ranked 0 39] {
    puts [format "  %6d  %s" $count $root]
}
