# ======================================================================
# eco.tcl    Timing repair of the globally routed top, functional mode
# ======================================================================

# Second session of the top's ECO. It reads the top as eco_shift.tcl left
# it (5_1_eco_shift.odb) under the flow's constraints, on the global
# route's parasitics, and writes 5_1_grt.odb and 5_1_grt.sdc, which the
# flow's detailed route reads. The global route is brought up to date
# after each edit (incremental global route), so the detailed route
# starts from guides that include the ECO's cells.
source $::env(SCRIPTS_DIR)/load.tcl
source $::env(ROOT)/flow/link_cluster/eco_place.tcl
load_design 5_1_eco_shift.odb 5_1_grt.sdc
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
    set_dont_use $::env(DONT_USE_CELLS)
}
set block [ord::get_db_block]
set db    [ord::get_db]

# Route layers and capacity, as in the global route. The early launch
# below is an edit of the global route's netlist.
source $::env(PRE_GLOBAL_ROUTE_TCL)
source $::env(ROOT)/flow/link_cluster/route_over_partitions.tcl

# The routes read back from the shift session's guides left a net of 20
# pins routed to one of them, and repair_design stopped on it (RSZ-0074,
# link_cluster_route_5). The top is routed afresh before any edit.
global_route -allow_congestion -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_start.rpt
global_route -start_incremental

# ----------------------------------------------------------------------
# Snapshot of cells
# ----------------------------------------------------------------------

set cells_before [eco_cell_state $block]

proc plain_name {name} { return [string map {\\ {}} $name] }

# Clock arrival of a rise at an instance's pin, ps
proc arrival_ps {inst pin corner} {
    set name [plain_name [$inst getName]]/$pin
    set sta_pin [sta::find_pin $name]
    if {$sta_pin eq "NULL" || $sta_pin eq ""} { utl::error FLW 1101 "No pin $name in the timer" }
    # The path iterators read arrivals that only a timing update makes
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    set times [::clock_arrival::at_vertex [lindex [$sta_pin vertices] 0] rise]
    return [expr {[dict get $times link_clk $corner] * 1e12}]
}

# ----------------------------------------------------------------------
# Early launch of the reset pipeline's last stage
# ----------------------------------------------------------------------

# The last stage of the reset pipeline drives port_rst_n of all eight
# partitions, which the partition's views give 162 ps of setup at SS
# (its synchronous reset fans out to every register), and the stations'
# and the bridge's resets. From the spine's south half to the pins of
# the north rows the buffered wire takes about 490 ps at SS, and the
# global route missed setup by 161 ps there (link_cluster_grt_8). The
# register is hung, through a buffer of its own, from the net of its own
# clock path, between the register tree's root at the centre and its
# leaf, that brings its clock closest to ECO_EARLY_LAUNCH ps ahead of
# the leaf. Its input comes from the pipeline's earlier stage, which
# still launches on the leaf, so only its outputs' hold grows, and the
# repair below gives delay where their wires are short.
set early_launch $::env(ECO_EARLY_LAUNCH)
set reset_reg ""
foreach inst [$block getInsts] {
    if {[string match {u_reset_pipeline.stage_rst_n?2?*} [plain_name [$inst getName]]]} {
        set reset_reg $inst
    }
}
if {$reset_reg eq ""} { utl::error FLW 1102 "No last reset stage u_reset_pipeline.stage_rst_n\[2\]" }

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# Nets of the register's clock path, leaf first, up to the root's net
set leaf_iterm [$reset_reg findITerm CLK]
set leaf_net   [$leaf_iterm getNet]
set taps {}
set net $leaf_net
while {1} {
    set driver [driver_of $net]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
    set net [[$driver findITerm A] getNet]
    lappend taps [list $net $driver]
    if {[$net getName] eq "clock_register_root_net"} break
}
if {[llength $taps] == 0} { utl::error FLW 1103 "No clock buffer ahead of the last reset stage's leaf" }

# Clock wires are estimated as M5, as in the tree's repair, whose skew
# came within 4 ps of the routed one (link_cluster_route_3)
set_wire_rc -clock -layer M5
estimate_parasitics -placement
set leaf_arrival [arrival_ps $reset_reg CLK slow]
set target [expr {$leaf_arrival - $early_launch}]
utl::info FLW 1104 [format "Last reset stage at %.1f ps at SS on %s, target %.1f ps, %d nets up to %s" \
    $leaf_arrival [$leaf_net getName] $target [llength $taps] [[lindex $taps end 0] getName]]

set early_inst [odb::dbInst_create $block [$db findMaster $::env(CLOCK_DELAY_BUFFER)] clock_early_reset]
set early_net  [odb::dbNet_create $block clock_early_reset_net]
$early_net setSigType CLOCK
[$early_inst findITerm Y] connect $early_net
$leaf_iterm disconnect
$leaf_iterm connect $early_net

# The buffer stands at the driver of its tap, so the tap's net gains a
# pin and no wire, and the other registers on it keep their time
set best ""
set best_error ""
foreach tap $taps {
    lassign $tap net driver
    $early_inst setLocation {*}[$driver getLocation]
    $early_inst setPlacementStatus PLACED
    [$early_inst findITerm A] connect $net
    estimate_parasitics -placement
    set time [arrival_ps $reset_reg CLK slow]
    utl::info FLW 1105 [format "  tap %s: %.1f ps at SS" [$net getName] $time]
    set error [expr {abs($time - $target)}]
    if {$best eq "" || $error < $best_error} {
        set best $tap
        set best_error $error
    }
    [$early_inst findITerm A] disconnect
}
lassign $best net driver
$early_inst setLocation {*}[$driver getLocation]
[$early_inst findITerm A] connect $net
estimate_parasitics -placement
utl::info FLW 1106 [format "Last reset stage hung from %s: %.1f ps at SS, %.1f ps at FF" \
    [$net getName] [arrival_ps $reset_reg CLK slow] [arrival_ps $reset_reg CLK fast]]

# ----------------------------------------------------------------------
# Parasitics of the global route
# ----------------------------------------------------------------------

# The tap was chosen on placement estimates with clock wires on M5, as
# in the tree's repair; from here every net, the new clock net too, has
# the global route's parasitics
global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco_launch.rpt
estimate_parasitics -global_routing
utl::info FLW 1107 [format "Before the repair: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
report_tns
report_checks -path_delay max -from [get_pins -of_objects [get_nets clock_early_reset_net] -filter "direction == input"] \
    -group_path_count 4 -endpoint_path_count 1 -corner slow -format end

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

remove_fillers
global_route -start_incremental

# As in the tree's repair: a line pin's net crosses the strip that has
# no rows, and hold at a partition pin is the partition's own budget
set_dont_touch [get_nets line*]

repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_SLEW_MARGIN) -verbose

# The platform's two smaller delay cells serve the hold repair, as in
# the tree's repair. Removing a buffer would leave its nets' old wires
# in place.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
repair_timing -setup -hold \
    -setup_margin $::env(ECO_SETUP_MARGIN) -hold_margin $::env(ECO_HOLD_MARGIN) \
    -max_buffer_percent 40 \
    -skip_buffer_removal -skip_gate_cloning -skip_pin_swap -verbose
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]

eco_join_fences $block $cells_before
eco_legalize $block $cells_before
utl::info FLW 1110 "[eco_changed_cells $block $cells_before] cells new, resized or moved in functional mode"

global_route -end_incremental -allow_congestion \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

estimate_parasitics -global_routing
utl::info FLW 1112 [format "After the repair: setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]
report_tns

write_guides $::env(RESULTS_DIR)/route.guide
orfs_write_db $::env(RESULTS_DIR)/5_1_grt.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_1_grt.sdc
