# ======================================================================
# eco_shift.tcl    Hold repair of the globally routed top in shift mode
# ======================================================================

# First session of the top's ECO. It reads the top as the global route
# saved it (5_1_eco_in.odb), on the global route's parasitics, under the
# shift-mode constraints (link_cluster.shift.sdc), and writes
# 5_1_eco_shift.odb, which eco.tcl reads. link_cluster_eco_1 ran the
# same repair on the detailed route and then had to route the whole top
# again; here it comes ahead of the only detailed route.
#
# The flow's constraints (link_cluster.flow.sdc) waive hold from
# link_rst_n, ring_rst_n and scan_in, which are asynchronous or idle in
# functional mode, and across the ring bridge's two clocks, so the flow
# never repaired them. In shift mode both clock ports carry scan_clk:
# the inputs are data against the mean clock arrival and the bridge's
# crossings are paths within one clock. Sign-off read hold misses of
# -227.9 ps at SS, -150.5 ps at TT and -138.5 ps at FF there on
# link_cluster_route_4 (link_cluster_signoff_3), at FF on the bridge's
# request and address crossings too. Hold is repaired here with the
# shift constraints loaded, so only paths that miss hold in shift mode
# get delay. On link_cluster_route_4 the worst miss read 14 ps better in
# such a session than at sign-off, whose timing runs load one corner at
# a time and choose their reference register for that corner alone, so
# the shift-mode margin (ECO_SHIFT_HOLD_MARGIN) is wider than the
# functional one. Functional mode times these inputs only by
# set_max_delay (the resets, 941 ps, and scan_in, 3000 ps).
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ROOT)/flow/link_cluster/eco_place.tcl

source_env_var_if_exists PLATFORM_TCL
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/5_1_eco_in.odb
if {[file exists $::env(PLATFORM_DIR)/derate.tcl]} {
    source $::env(PLATFORM_DIR)/derate.tcl
}
source $::env(PLATFORM_DIR)/setRC.tcl
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]

# The constraints come first and choose their reference register, the
# one nearest the mean clock arrival over both corners, before the
# parasitics are estimated. On link_cluster_route_4 the worst miss then
# read 14 ps better than at sign-off, and 26 ps better with the
# parasitics read first.
set ::clock_tree_built 1
read_sdc $::env(ECO_SHIFT_SDC)
set_propagated_clock [all_clocks]
foreach {key pin} [array get ::clock_arrival::chosen] {
    utl::info FLW 1123 "Reference of the shift constraints for [lindex [split $key ,] 0]: [sta::get_full_name $pin]"
}

# Registers behind clock gates. The shift constraints hold test_mode at
# 1, and test_mode drives the test enable (SE) of every clock gate. In
# OpenSTA a clock gate whose test enable is held at 1 passes no rising
# edge, so the gated registers go untimed here while sign-off times
# them: link_cluster_eco_1's repair left scan_in[10], [9] and [8] into
# the SI pins of gated south flops 67.4 ps short at sign-off
# (link_cluster_signoff_4). In this session test_mode's case analysis is
# moved from the port to the loads of its net tree that are not a clock
# gate's SE pin (the reset synchronizers' bypass selects), through
# buffers and inverters, so the gates pass the clock and the registers
# behind them are timed. Paths from test_mode itself, which shift mode
# holds constant, leave the repair's view.
proc ::case_on_test_loads {net value depth} {
    set cased 0
    if {$depth > 32} { utl::error FLW 1126 "test_mode's net tree is deeper than 32 stages at [$net getName]" }
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst   [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin    [[$iterm getMTerm] getName]
        if {[string match ICG* $master] && $pin eq "SE"} continue
        if {[regexp {^(BUF|HB)} $master]} {
            incr cased [::case_on_test_loads [[$inst findITerm Y] getNet] $value [expr {$depth + 1}]]
        } elseif {[string match INV* $master]} {
            incr cased [::case_on_test_loads [[$inst findITerm Y] getNet] [expr {1 - $value}] [expr {$depth + 1}]]
        } else {
            set name [string map {\\ {}} [$inst getName]]/$pin
            set_case_analysis $value [get_pins $name]
            incr cased
        }
    }
    return $cased
}
set test_port [get_ports test_mode]
set test_net  [[ord::get_db_block] findNet test_mode]
if {$test_net eq "NULL"} { utl::error FLW 1127 "No net test_mode" }
set gates 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { incr gates }
}
unset_case_analysis $test_port
set cased [::case_on_test_loads $test_net 1 0]
if {$cased == 0 || $gates == 0} { utl::error FLW 1128 "test_mode: $cased loads held, $gates clock gates" }
set_false_path -from $test_port
utl::info FLW 1129 "test_mode held at 1 on $cased loads and left free at $gates clock gates"

# The line pins' nets stay as the flow left them (set_dont_touch below),
# so no repair can reach paths from line inputs or to line outputs. At FF
# they sit about 10 ps above hold in shift mode, and within a margin of
# 40 ps they held the repair in a loop that ended 40 ps short. They leave
# the repair's view in this session only; sign-off still times them.
set line_inputs  [get_ports line* -filter "direction == input"]
set line_outputs [get_ports line* -filter "direction == output"]
if {![llength $line_inputs] || ![llength $line_outputs]} { utl::error FLW 1124 "No line ports found" }
set_false_path -hold -from $line_inputs
set_false_path -hold -to $line_outputs
utl::info FLW 1125 "Hold repair leaves out paths from [llength $line_inputs] line inputs and to [llength $line_outputs] line outputs"

# Route layers and capacity, as in the global route, and the global
# route's parasitics; new nets get theirs from the incremental route
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(ROOT)/flow/link_cluster/route_over_partitions.tcl
estimate_parasitics -global_routing

set cells_before [eco_cell_state $block]

proc shift_hold_report {label} {
    utl::info FLW 1121 [format "%s: shift hold %.1f ps at SS, %.1f ps at FF; shift setup %.1f ps at SS" $label \
        [worst_slack -corner slow -min] [worst_slack -corner fast -min] [worst_slack -corner slow -max]]
    report_checks -path_delay min -corner slow -group_path_count 8 -endpoint_path_count 1 -format end
    report_checks -path_delay min -corner fast -group_path_count 8 -endpoint_path_count 1 -format end
}
shift_hold_report "Before the repair"
report_checks -path_delay min -corner slow -fields {slew cap fanout} -digits 1

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# Line pins' nets stay as the flow left them, as in the tree's repair
set_dont_touch [get_nets line*]

# The platform's two smaller delay cells serve the hold repair, as in the
# tree's repair
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]

# In link_cluster_grt_9 the repair brought 11,715 endpoints to all but a
# few, then spent its last thousand buffers on one synchronizer's first
# stage without gain and stopped at its buffer limit (RSZ-0060). That
# limit now ends the repair with a warning, and the endpoints it leaves
# get delay cells at their own pins, one round at a time.
if {[catch {repair_timing -hold -hold_margin $::env(ECO_SHIFT_HOLD_MARGIN) \
        -max_buffer_percent 10 -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose} err]} {
    if {![string match *RSZ-0060* $err] && ![string match "*Max buffer count*" $err]} {
        utl::error FLW 1140 "Shift hold repair failed: $err"
    }
    utl::warn FLW 1141 "Shift hold repair stopped at its buffer limit (RSZ-0060)"
}

# Endpoints under the margin at either corner, worst first
proc ::shift_hold_left {margin limit} {
    set found {}
    foreach corner {slow fast} {
        foreach end [find_timing_paths -path_delay min -corner $corner -group_path_count $limit \
                         -endpoint_path_count 1 -slack_max $margin] {
            set pin [get_full_name [get_property $end endpoint]]
            set slack [get_property $end slack]
            if {![dict exists $found $pin] || $slack < [dict get $found $pin]} {
                dict set found $pin $slack
            }
        }
    }
    return $found
}

set margin $::env(ECO_SHIFT_LEFT_MARGIN)
set limit  $::env(ECO_SHIFT_LEFT_LIMIT)
set added  0
for {set round 1} {$round <= $::env(ECO_SHIFT_LEFT_ROUNDS)} {incr round} {
    set left [::shift_hold_left $margin [expr {$limit + 1}]]
    if {[dict size $left] == 0} break
    if {[dict size $left] > $limit} {
        utl::error FLW 1142 "[dict size $left] shift hold endpoints left under $margin ps after the repair, more than $limit"
    }
    dict for {pin slack} $left {
        incr added
        insert_buffer -buffer_cell $::env(ECO_SHIFT_DELAY_CELL) -load_pins [get_pins $pin] \
            -buffer_name shift_hold_$added -net_name shift_hold_net_$added
    }
    estimate_parasitics -global_routing
    utl::info FLW 1143 [format "Shift hold round %d: %d endpoints under %.0f ps, worst %.1f ps, one delay cell each" \
        $round [dict size $left] $margin [tcl::mathfunc::min {*}[dict values $left]]]
}
set left [::shift_hold_left $margin [expr {$limit + 1}]]
if {[dict size $left]} {
    utl::warn FLW 1144 [format "%d shift hold endpoints still under %.0f ps after %d delay cells, worst %.1f ps" \
        [dict size $left] $margin $added [tcl::mathfunc::min {*}[dict values $left]]]
}
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]

eco_join_fences $block $cells_before
eco_legalize $block $cells_before
utl::info FLW 1122 "[eco_changed_cells $block $cells_before] cells new, resized or moved in shift mode"

global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_shift.rpt

estimate_parasitics -global_routing
shift_hold_report "After the repair"

orfs_write_db $::env(RESULTS_DIR)/5_1_eco_shift.odb
