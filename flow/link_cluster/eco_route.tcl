# ======================================================================
# eco_route.tcl    Timing and slew repair of the routed top
# ======================================================================

# Reads the routed top (5_6_eco_in.odb) with its extracted parasitics
# under the flow's constraints, makes the edits below, routes the
# changed nets globally and writes 5_6_eco_edit.odb, which
# eco_route_detail.tcl routes in detail. Nets that an
# edit changes are estimated from placement, every other net keeps its
# extracted parasitics.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ROOT)/flow/link_cluster/eco_place.tcl
source $::env(ROOT)/flow/link_cluster/eco_route_common.tcl
source $::env(ROOT)/flow/scripts/net_wires.tcl
load_design 5_6_eco_in.odb 5_route.sdc
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

estimate_parasitics -placement
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_6_eco_in.spef
}

proc ::eco_report {label} {
    utl::info FLW 1170 [format "%s: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" $label \
        [worst_slack -corner slow -max] [worst_slack -corner slow -min] \
        [worst_slack -corner fast -min]]
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators
}
::eco_report "Before the ECO"

set cells_before [eco_cell_state $block]
set nets_before  [eco_net_state $block]

remove_fillers

# ----------------------------------------------------------------------
# Hold cells on switch inputs
# ----------------------------------------------------------------------

# The switch inputs into the south flops carry the hold cells of the
# tree's repair, sized on estimated parasitics and a tree 119 ps slower
# at SS than the extracted one, and of the shift session, whose margin
# was 25 ps. An HB2 cell gives about 35 ps at FF and 80 at SS, so a
# fourth cell that FF hold does not need costs setup at SS. For every
# input path short of ECO_SETUP_MARGIN at SS, hold cells of single
# fanout are taken out, largest SS delay first, while the hold slack at
# both corners, less the cell's delay grown by a quarter, stays above
# ECO_TRIM_HOLD_MARGIN.
proc ::path_cells {endpoint corner type} {
    sta::redirect_string_begin
    report_checks -to [get_pins $endpoint] -corner $corner -path_delay $type -digits 2
    set text [sta::redirect_string_end]
    set cells {}
    foreach line [split $text \n] {
        if {[regexp {^\s+([-\d.]+)\s+[-\d.]+\s+[v^]\s+(\S+)/Y \(((?:HB|BUF)\S+)\)} $line -> delay inst master]} {
            lappend cells $inst $delay
        }
    }
    return $cells
}

proc ::endpoint_slack {endpoint corner type} {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -corner $corner -path_delay $type] 0]
    if {$path eq ""} { utl::error FLW 1172 "No $type path to $endpoint at $corner" }
    return [get_property $path slack]
}

# Takes hold cells off the path into ENDPOINT, largest SS delay first,
# until its setup at SS reaches TARGET ps or no cell can go
proc ::trim_endpoint {block endpoint target margin} {
    set setup   [::endpoint_slack $endpoint slow max]
    set hold_ff [::endpoint_slack $endpoint fast min]
    set hold_ss [::endpoint_slack $endpoint slow min]
    set fast    [::path_cells $endpoint fast min]
    set slow    [::path_cells $endpoint slow min]
    set removed 0
    foreach {name delay} [lsort -real -decreasing -stride 2 -index 1 $slow] {
        if {$setup >= $target} break
        if {![regexp {^(shift_)?hold} $name]} continue
        if {![dict exists $fast $name] || ![dict exists $slow $name]} continue
        set inst [$block findInst $name]
        if {$inst eq "NULL"} continue
        set loads [lmap iterm [[[$inst findITerm Y] getNet] getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] != 1} continue
        set cost_ff [expr {1.25 * [dict get $fast $name]}]
        set cost_ss [expr {1.25 * [dict get $slow $name]}]
        if {$hold_ff - $cost_ff < $margin || $hold_ss - $cost_ss < $margin} continue
        remove_buffers [list $name]
        if {[$block findInst $name] ne "NULL"} {
            utl::warn FLW 1174 "$name on $endpoint was not removed"
            continue
        }
        incr removed
        set setup   [::endpoint_slack $endpoint slow max]
        set hold_ff [::endpoint_slack $endpoint fast min]
        set hold_ss [::endpoint_slack $endpoint slow min]
    }
    return [list $removed $setup]
}

set setup_margin $::env(ECO_SETUP_MARGIN)
set hold_margin  $::env(ECO_TRIM_HOLD_MARGIN)
set short_inputs {}
foreach path [find_timing_paths -path_delay max -corner slow -slack_max $setup_margin \
                  -group_path_count 1000 -endpoint_path_count 1] {
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] >= 0} continue
    if {[get_ports -quiet $start] eq ""} continue
    lappend short_inputs [get_full_name [get_property $path endpoint]]
}
utl::info FLW 1173 "[llength $short_inputs] endpoints from input ports short of $setup_margin ps at SS"

set removed 0
set still_short {}
foreach endpoint $short_inputs {
    lassign [::trim_endpoint $block $endpoint $setup_margin $hold_margin] count setup
    incr removed $count
    if {$setup < $setup_margin} { lappend still_short [format "%s %.1f" $endpoint $setup] }
}
utl::info FLW 1175 "$removed hold cells taken off input paths; [llength $still_short] endpoints still short: [lrange $still_short 0 19]"

# ----------------------------------------------------------------------
# Hold cells that functional hold does not need
# ----------------------------------------------------------------------

# Of the 6,367 hold cells that the ECO on the global route added to
# link_cluster_route_5, 3,481 feed scan inputs (SI) and 2,544 only
# functional D inputs, which shift mode does not capture. The repairs
# sized them on a tree whose SS insertion the extraction found 119 ps
# shorter, and the shift session with a 25 ps margin. A hold cell whose
# buffer chain ends at exactly one D pin of a link_clk register goes
# where hold at SS and FF keeps ECO_TRIM_HOLD_MARGIN without it. The
# bridge and the reset synchronizers are left alone, since their paths
# from ring_clk registers and from the reset pins are timed in shift
# only. Endpoints with the least setup at SS come first, and at most
# ECO_TRIM_LIMIT cells go.
proc ::single_endpoint {inst} {
    set net [[$inst findITerm Y] getNet]
    for {set step 0} {$step < 64} {incr step} {
        set loads [lmap iterm [$net getITerms] { if {![$iterm isInputSignal]} continue; set iterm }]
        if {[llength $loads] != 1 || [llength [$net getBTerms]] > 0} { return "" }
        set load   [lindex $loads 0]
        set master [[[$load getInst] getMaster] getName]
        if {[regexp {^(BUF|HB)} $master]} {
            set net [[[$load getInst] findITerm Y] getNet]
            continue
        }
        if {![string match SDF* $master] || [[$load getMTerm] getName] ne "D"} { return "" }
        return [::eco_plain [[$load getInst] getName]]/D
    }
    return ""
}

set ring_names {}
foreach inst [::eco_clock_sinks $block ring_clk] { dict set ring_names [::eco_plain [$inst getName]] 1 }
set trim_ends {}
foreach inst [$block getInsts] {
    if {![regexp {^(shift_)?hold} [$inst getName]]} continue
    set endpoint [::single_endpoint $inst]
    if {$endpoint eq ""} continue
    set owner [file dirname $endpoint]
    if {[dict exists $ring_names $owner] || [string match u_ring_bridge* $owner] || [string match *reset* $owner]} continue
    dict set trim_ends $endpoint 1
}
set ranked {}
foreach endpoint [dict keys $trim_ends] {
    set path [lindex [find_timing_paths -to [get_pins $endpoint] -corner fast -path_delay min] 0]
    if {$path eq ""} continue
    set start [get_full_name [get_property $path startpoint]]
    if {[string first / $start] < 0 && ![string match sw* $start] && ![string match line* $start]} continue
    lappend ranked [list [::endpoint_slack $endpoint slow max] $endpoint]
}
utl::info FLW 1184 "[llength $ranked] D endpoints behind hold cells of single fanout"

set trimmed 0
foreach item [lsort -real -index 0 $ranked] {
    if {$trimmed >= $::env(ECO_TRIM_LIMIT)} break
    lassign [::trim_endpoint $block [lindex $item 1] inf $hold_margin] count setup
    incr trimmed $count
}
utl::info FLW 1185 "$trimmed hold cells that functional hold does not need taken off"
::eco_report "After the hold cells"

# ----------------------------------------------------------------------
# Global route
# ----------------------------------------------------------------------

# A buffer taken out inside an incremental global route stopped it with
# GRT-0703, on the routed database's guides and on fresh ones alike. The
# hold cells therefore go first, and the top is then routed globally
# afresh, as the ECO on the global route does. Nets that keep their wires
# keep them through the detailed route.
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(ROOT)/flow/link_cluster/route_over_partitions.tcl
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route_start.rpt
global_route -start_incremental

# ----------------------------------------------------------------------
# Slew and capacitance
# ----------------------------------------------------------------------

# The ECO on the global route judged slew on estimated wires, and 325
# pins came out over 320 ps at SS once extracted (link_cluster_signoff_5)
repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# ----------------------------------------------------------------------
# Hold after the edits
# ----------------------------------------------------------------------

# Line pins' nets stay as the flow left them
set_dont_touch [get_nets line*]
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
if {[catch {repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 2 \
        -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose} err]} {
    if {![string match *RSZ-0060* $err] && ![string match "*Max buffer count*" $err]} {
        utl::error FLW 1182 "Hold repair after the edits failed: $err"
    }
    utl::warn FLW 1183 "Hold repair after the edits stopped at its buffer limit (RSZ-0060)"
}
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
unset_dont_touch [get_nets line*]

# ----------------------------------------------------------------------
# Ring clock delay chain
# ----------------------------------------------------------------------

# The cut that eco_route_ring.tcl chose under the shift constraints. In
# func the ring ports count from ring_clk's own mean and the bridge's
# crossings from no clock latency, so the cut changes no functional path.
# It comes after the resizer's edits: an edit of the database outside
# the resizer stops the resizer's next parasitics update (EST-0104).
set file [open $::env(RESULTS_DIR)/5_6_ring_cut.txt]
set ring_cut [string trim [read $file]]
close $file
set chain_length [llength [::eco_ring_chain $block]]
::eco_cut_chain $block $ring_cut
utl::info FLW 1171 "Ring chain cut from $chain_length to [llength [::eco_ring_chain $block]] delay buffers"

# ----------------------------------------------------------------------
# Placement of new and resized cells
# ----------------------------------------------------------------------

eco_join_fences $block $cells_before
eco_legalize $block $cells_before
utl::info FLW 1176 "[eco_changed_cells $block $cells_before] cells new, resized or moved"

# ----------------------------------------------------------------------
# Nets to route again
# ----------------------------------------------------------------------

::eco_clear_changed_wires $block $cells_before $nets_before

global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_route.rpt

::eco_report "After the edits"
orfs_write_db $::env(RESULTS_DIR)/5_6_eco_edit.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_6_eco_edit.sdc
