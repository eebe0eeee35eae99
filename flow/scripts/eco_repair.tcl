# ======================================================================
# eco_repair.tcl    Timing repair on the routed database
# ======================================================================

source $::env(SCRIPTS_DIR)/load.tcl
source [file join [file dirname [info script]] net_wires.tcl]
load_design 5_4_eco_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Extracted parasitics
# ----------------------------------------------------------------------

# Nets that the repair changes are estimated from placement, and every
# other net keeps the parasitics extracted by extract_spef.tcl at both
# corners
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_4_eco_in.spef
}

utl::info FLW 970 [format "Before the ECO: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

# ----------------------------------------------------------------------
# Supply vias
# ----------------------------------------------------------------------

set ::cleared_nets {}
if {[info exists ::env(ECO_MACRO_STRAPS)] && $::env(ECO_MACRO_STRAPS)} {
    source [file join [file dirname [info script]] macro_straps.tcl]
}
source [file join [file dirname [info script]] pdn_repair.tcl]

# ----------------------------------------------------------------------
# Snapshot of cells and connections
# ----------------------------------------------------------------------

proc cell_state {block} {
    set state {}
    foreach inst [$block getInsts] {
        dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
    return $state
}

proc net_state {block} {
    set state {}
    foreach net [$block getNets] {
        if {[$net isSpecial]} continue
        set pins {}
        foreach iterm [$net getITerms] { lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName] }
        dict set state [$net getName] [lsort $pins]
    }
    return $state
}

set cells_before [cell_state $block]
set nets_before  [net_state $block]

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# The nets whose wires the new supply shapes cleared keep their guides,
# and the detailed route routes them again from those. Marking them for
# the incremental route by taking a pin off and back stopped the repair
# below with EST-0104 (inconsistent parasitics state), so the check
# after the detailed route catches any that stays without a wire.
utl::info FLW 992 "[llength [lsort -unique $::cleared_nets]] nets cleared under supply shapes, to be routed from their guides"

# Extraction found a few long nets over the slew limit that the global
# route's estimate had passed
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# Removing a buffer would leave its nets' old wires in place
repair_timing -setup -hold \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose

# Only new and resized cells may move in legalization
set locked {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[$inst getPlacementStatus] ne "PLACED" || ![dict exists $cells_before $name]} continue
    if {[[$inst getMaster] getName] ne [lindex [dict get $cells_before $name] 0]} continue
    $inst setPlacementStatus LOCKED
    lappend locked $inst
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

set changed_cells {}
dict for {name state} [cell_state $block] {
    if {![dict exists $cells_before $name] || [dict get $cells_before $name] ne $state} {
        dict set changed_cells $name 1
    }
}
set nets_after [net_state $block]
set rerouted 0
dict for {name pins} $nets_after {
    set touched [expr {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins}]
    if {!$touched} {
        foreach pin $pins {
            if {[dict exists $changed_cells [file dirname $pin]]} { set touched 1; break }
        }
    }
    if {!$touched} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire] }
    incr rerouted
}
utl::info FLW 971 "[dict size $changed_cells] cells new or resized, $rerouted nets to route again"

global_route -end_incremental

# ----------------------------------------------------------------------
# Detailed route, fill
# ----------------------------------------------------------------------

# The detailed route can stop with DRT-1231, a pin without an access
# point, on a net that the ECO did not touch (link_port_route_4: the SE
# pin of a flop in the receive pool). The wires of every net on that
# pin's cell are then destroyed and the route starts again, up to four
# rounds. The pin is read from this session's log, since the error
# that reaches Tcl carries only its number.
proc access_point_pins {log} {
    set pins {}
    if {![file exists $log]} { return $pins }
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} {
            lappend pins $pin
        }
    }
    close $file
    return [lsort -unique $pins]
}

proc eco_detailed_route {block report} {
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set handled {}
    for {set round 1} {$round <= 4} {incr round} {
        if {![catch {detailed_route -output_drc $report -droute_end_iter 64 -verbose 1} err]} {
            return
        }
        if {![string match *DRT-1231* $err]} { error $err }
        after 2000
        set cleared 0
        foreach pin [access_point_pins $log] {
            if {[lsearch -exact $handled $pin] >= 0} continue
            lappend handled $pin
            set inst_name [file dirname $pin]
            set inst [$block findInst $inst_name]
            if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $inst_name]] }
            if {$inst eq "NULL"} {
                utl::error FLW 995 "DRT-1231 on $pin, whose cell is not in the database"
            }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$net getWire] ne "NULL"} {
                    odb::dbWire_destroy [$net getWire]
                    incr cleared
                }
            }
        }
        if {$cleared == 0} {
            utl::error FLW 996 "DRT-1231 in round $round with no new pin to clear (log $log)"
        }
        utl::warn FLW 997 "Detailed route round $round stopped with DRT-1231; $cleared wires on [llength $handled] cells destroyed, routing again"
    }
    utl::error FLW 998 "Detailed route still stops with DRT-1231 after four rounds"
}

eco_detailed_route $block $::env(REPORTS_DIR)/5_4_eco_drc.rpt

# A net that the incremental route still missed gets one more round,
# and the stage fails if any is left without a wire
set open [nets_without_wire $block]
if {[llength $open] > 0} {
    utl::warn FLW 993 "[llength $open] signal nets without a wire after the ECO's detailed route; routing them again"
    foreach net $open { describe_open_net $net }
    global_route -start_incremental
    foreach net $open { mark_net_changed $net }
    global_route -end_incremental
    eco_detailed_route $block $::env(REPORTS_DIR)/5_4_eco_drc_2.rpt
    # Taking pins off and back leaves the extracted parasitics in an
    # inconsistent state, so the report below reads placement estimates
    estimate_parasitics -placement
}
if {[llength [nets_without_wire $block]] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_4_eco_open.odb
}
require_net_wires $block "ECO"
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
utl::info FLW 972 [format "After the ECO, placement estimates for new nets: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_route.sdc
