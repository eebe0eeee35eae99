# ======================================================================
# eco_route_detail.tcl    Detailed route of the routed top's ECO
# ======================================================================

# Routes the nets that eco_route.tcl and eco_route_shift.tcl changed and
# writes 5_6_eco.odb for the final stage
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ROOT)/flow/link_cluster/eco_route_common.tcl
source $::env(ROOT)/flow/scripts/net_wires.tcl
source $::env(ROOT)/flow/scripts/router_count.tcl
load_design 5_6_eco_shift.odb 5_6_eco_edit.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# An incremental global route after the shift session's repair spent over
# 20 minutes in maze routing on one thread, so the top is routed globally
# afresh here, which gives every net without a wire its guides
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(ROOT)/flow/link_cluster/route_over_partitions.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route_detail.rpt

# Every signal net's wire is destroyed, so that the detailed route starts
# from the fresh guides alone. On link_cluster_route_6 the route kept the
# old wires of the nets that the ECO did not touch: it ended at 11,873
# markers, and 294 of 300 nets named in them had the same wire as before.
set destroyed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
        incr destroyed
    }
}
utl::info FLW 1192 "$destroyed signal wires destroyed ahead of the detailed route"

# ----------------------------------------------------------------------
# Detailed route
# ----------------------------------------------------------------------

# An ECO's detailed route can stop with DRT-1231, a pin without an access
# point, on a net that the ECO did not touch (link_port_route_4). The
# wires of every net on that pin's cell are then destroyed and the route
# starts again, up to four rounds. The pin is read from this session's
# log, since the error that reaches Tcl carries only its number.
proc ::access_point_pins {log} {
    set pins {}
    if {![file exists $log]} { return $pins }
    set file [open $log]
    foreach line [split [read $file] \n] {
        if {[regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin]} { lappend pins $pin }
    }
    close $file
    return [lsort -unique $pins]
}

# The global route above ends on M8 with no capacity (route_over_partitions.tcl),
# and the detailed router takes the routing layers last set as its own. Signals
# stay on M7 and below, since M8 and M9 carry supply only.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set route_args [list -droute_end_iter $::env(DETAILED_ROUTE_END_ITERATION) -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} { lappend route_args -or_seed $::env(OR_SEED) }

proc ::eco_detailed_route {block report route_args} {
    set log $::env(LOG_DIR)/$::env(RUN_LOG_NAME_STEM).log
    set handled {}
    for {set round 1} {$round <= 4} {incr round} {
        if {![catch {detailed_route -output_drc $report {*}$route_args} err]} { return }
        if {![string match *DRT-1231* $err]} { error $err }
        after 2000
        set cleared 0
        foreach pin [::access_point_pins $log] {
            if {[lsearch -exact $handled $pin] >= 0} continue
            lappend handled $pin
            set inst [$block findInst [file dirname $pin]]
            if {$inst eq "NULL"} { set inst [$block findInst [::eco_plain [file dirname $pin]]] }
            if {$inst eq "NULL"} { utl::error FLW 1178 "DRT-1231 on $pin, whose cell is not in the database" }
            foreach iterm [$inst getITerms] {
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net isSpecial]} continue
                if {[$net getWire] ne "NULL"} { odb::dbWire_destroy [$net getWire]; incr cleared }
            }
        }
        if {$cleared == 0} { utl::error FLW 1179 "DRT-1231 in round $round with no new pin to clear (log $log)" }
        utl::warn FLW 1180 "Detailed route round $round stopped with DRT-1231; $cleared wires on [llength $handled] cells destroyed, routing again"
    }
    utl::error FLW 1181 "Detailed route still stops with DRT-1231 after four rounds"
}

::eco_detailed_route $block $::env(REPORTS_DIR)/5_6_eco_drc.rpt $route_args
set route_report $::env(REPORTS_DIR)/5_6_eco_drc.rpt

# Antenna rounds as in the flow's detailed route
for {set round 1} {$round <= $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {incr round} {
    if {![repair_antennas]} break
    ::eco_detailed_route $block $::env(REPORTS_DIR)/5_6_eco_drc_antenna.rpt $route_args
    set route_report $::env(REPORTS_DIR)/5_6_eco_drc_antenna.rpt
}

# The router's own count after its last run must be zero. A route that
# ends with violations is written for study and stops the stage.
if {[::router_violations $route_report] > 0} {
    orfs_write_db $::env(RESULTS_DIR)/5_6_eco_violations.odb
}
::require_clean_route $route_report "routed ECO"
check_antennas -report_file $::env(REPORTS_DIR)/5_6_eco_antennas.log

set open [nets_without_wire $block]
if {[llength $open] > 0} {
    foreach net $open { describe_open_net $net }
    orfs_write_db $::env(RESULTS_DIR)/5_6_eco_open.odb
}
require_net_wires $block "routed ECO"

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/5_6_eco.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco.sdc
