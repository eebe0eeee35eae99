# ======================================================================
# eco_slew.tcl    Slew repair of the routed top by threshold-voltage swaps
# ======================================================================

# Reads the routed top after its ECO (5_7_slew_in.odb) with the
# parasitics of its final wires (5_7_slew_in.spef, written by
# extract_spef.tcl in a session of its own) and swaps the driver of every
# net whose slew at the slow corner is within ECO_VT_SLEW_MARGIN percent
# of its limit to the next faster threshold voltage of the same cell.
# Cells of another threshold voltage share their footprint and pins, so
# no cell moves and no wire changes: the parasitics stay those of the
# final wires. The routed ECO repairs slew before it routes every net
# again, and the nets it routed anew came out up to 10% over the limit
# at sign-off (link_cluster_route_7, section 7).
#
# A swap is kept only while the worst setup and hold slack at every
# corner stay at least min(slack before the stage, 0). Pins that no swap
# brings under the limit are listed; the stage writes 5_7_slew.odb either
# way, and the count of pins left over is in its log (FLW-1306).
#   ECO_VT_SLEW_MARGIN   margin under each pin's slew limit, percent
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_7_slew_in.odb 5_6_eco.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_7_slew_in.spef
}

# Threshold-voltage suffixes of the top's libraries, slowest first
set ::vt_order {_R _L _SL}

proc ::worst_slacks {} {
    set slacks {}
    foreach corner $::env(CORNERS) {
        lappend slacks [worst_slack -corner $corner -max] [worst_slack -corner $corner -min]
    }
    return $slacks
}

# A cell of the kit's standard-cell libraries, not a partition or a macro
proc ::top_cell {block name} {
    set cells [get_cells -quiet $name]
    if {[llength $cells] != 1} { utl::error FLW 1300 "No single instance $name in the design" }
    return [string match *_ASAP7_75t_* [get_property $cells ref_name]]
}

# Rows of report_check_types -max_slew: {pin limit slew}
proc ::slew_rows {args} {
    sta::redirect_string_begin
    report_check_types -max_slew -corner slow {*}$args
    set text [sta::redirect_string_end]
    set rows {}
    foreach line [split $text \n] {
        if {[regexp {^(\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((VIOLATED|MET)\)} $line -> pin limit slew]} {
            lappend rows [list $pin $limit $slew]
        } elseif {[regexp {^\S+\s+[-\d.]+\s+[-\d.]+\s+[-\d.]+} $line]} {
            utl::error FLW 1301 "Unparsed slew row: $line"
        }
    }
    return $rows
}

# The slew limit of the top's cells at the slow corner, read from the
# worst pin of the plain report
set worst_row [lindex [::slew_rows] 0]
if {$worst_row eq ""} { utl::error FLW 1302 "report_check_types -max_slew gave no row" }
if {![::top_cell $block [file dirname [lindex $worst_row 0]]]} {
    utl::error FLW 1313 "The worst slew row is not on a top cell, so the limit is not the library's: $worst_row"
}
set limit [lindex $worst_row 1]
set target [expr {$limit * (1.0 - $::env(ECO_VT_SLEW_MARGIN) / 100.0)}]
utl::info FLW 1303 [format "Slew limit %.1f ps at SS, swaps aim under %.1f ps" $limit $target]

# Pins of top cells over a limit, worst first. Pins of partitions are
# left out: sign-off times the partitions' own cells flat.
proc ::over_pins {block limit} {
    set_max_transition $limit [current_design]
    set pins {}
    foreach row [::slew_rows -violators] {
        lassign $row pin row_limit slew
        if {[::top_cell $block [file dirname $pin]]} { lappend pins [list $pin $slew] }
    }
    return $pins
}

# Driver of the net on a pin, or "" for a port or a partition
proc ::driver_of {block pin_name} {
    set pin [get_pins $pin_name]
    if {[get_property $pin direction] eq "output"} {
        set driver $pin
    } else {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    }
    if {[llength $driver] != 1} { return "" }
    set name [get_full_name [get_cells -of_objects $driver]]
    if {![::top_cell $block $name]} { return "" }
    return $name
}

# The next faster threshold voltage of a master, or ""
proc ::faster_master {master} {
    if {![regexp {^(.*)(_R|_L|_SL)$} $master -> base vt]} { return "" }
    set index [lsearch -exact $::vt_order $vt]
    foreach next [lrange $::vt_order [expr {$index + 1}] end] {
        set cells [get_lib_cells -quiet */$base$next]
        if {[llength $cells]} { return [lindex $cells 0] }
    }
    return ""
}

# ----------------------------------------------------------------------
# Swaps
# ----------------------------------------------------------------------

set floors [lmap slack [::worst_slacks] { expr {min($slack, 0.0)} }]
utl::info FLW 1304 "Worst slack before, setup and hold at [join $::env(CORNERS) {, }]: [lmap s [::worst_slacks] {format %.1f $s}]"
set before [::over_pins $block $limit]
set aimed  [::over_pins $block $target]
utl::info FLW 1305 "[llength $before] pins over $limit ps, [llength $aimed] over $target ps at SS"
foreach row $before { utl::info FLW 1307 "over before: [lindex $row 0] [format %.1f [lindex $row 1]]" }

set swapped 0
set refused 0
set tried {}
for {set round 1} {$round <= [llength $::vt_order]} {incr round} {
    set changed 0
    foreach row [::over_pins $block $target] {
        set driver [::driver_of $block [lindex $row 0]]
        if {$driver eq "" || [dict exists $tried $driver,$round]} continue
        dict set tried $driver,$round 1
        set inst   [get_cells $driver]
        set master [get_property $inst ref_name]
        set faster [::faster_master $master]
        if {$faster eq ""} continue
        replace_cell $inst $faster
        set slacks [::worst_slacks]
        set keep 1
        foreach slack $slacks floor $floors {
            if {$slack < $floor} { set keep 0 }
        }
        if {$keep} {
            incr swapped
            incr changed
            utl::info FLW 1308 "$driver: $master to [get_name $faster]"
        } else {
            replace_cell $inst [lindex [get_lib_cells */$master] 0]
            incr refused
            utl::info FLW 1309 "$driver: $master kept, [get_name $faster] costs slack ([lmap s $slacks {format %.1f $s}])"
        }
    }
    if {$changed == 0} break
}

set after [::over_pins $block $limit]
set_max_transition $limit [current_design]
utl::info FLW 1310 "$swapped drivers swapped, $refused swaps refused for slack"
utl::info FLW 1311 "Worst slack after, setup and hold at [join $::env(CORNERS) {, }]: [lmap s [::worst_slacks] {format %.1f $s}]"
foreach row $after { utl::info FLW 1312 "over after: [lindex $row 0] [format %.1f [lindex $row 1]]" }
utl::info FLW 1306 "[llength $after] pins of top cells left over $limit ps at SS"

orfs_write_db $::env(RESULTS_DIR)/5_7_slew.odb
