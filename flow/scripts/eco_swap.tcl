# ======================================================================
# eco_swap.tcl    Slew repair by Vt swap on the routed database
# ======================================================================

# Nets that the ECO routed again can come out longer than the placement
# estimate that repaired them. The driver of each pin still over the
# slew limit on extracted parasitics is swapped to its SLVT twin, which
# has the same footprint and pins, so no wire changes.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc
set_propagated_clock [all_clocks]
foreach corner $::env(CORNERS) {
    read_spef -corner $corner $::env(RESULTS_DIR)/5_route.spef
}
set block [ord::get_db_block]
set db    [ord::get_db]

proc slew_violators {} {
    with_output_to_variable report { report_check_types -max_slew -violators }
    set pins {}
    foreach line [split $report "\n"] {
        if {[regexp {^\s*(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            lappend pins $pin
        }
    }
    return [lsort -unique $pins]
}

# The flow's extraction reads a little below sign-off's, so the limit
# here is the library's less the ECO's slew margin
set limit [expr {320.0 * (1.0 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
set_max_transition $limit [current_design]

set count [sta::max_slew_violation_count]
set pins  [slew_violators]
utl::info FLW 980 [format "%d pins over %.0f ps on extracted parasitics, %d counted by the timer" [llength $pins] $limit $count]
if {[llength $pins] == 0 && $count > 0} {
    utl::error FLW 981 "The timer counts $count slew violations, and none could be read from its report"
}

set swapped 0
# Drivers of a pin's net from the timer, of an output port's net from
# the database (the timer takes no port in get_nets -of_objects)
proc drivers_of {name} {
    set block [ord::get_db_block]
    set pin [get_pins -quiet $name]
    if {$pin ne ""} {
        set drivers [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
        return [lmap driver $drivers { $block findInst [get_full_name [get_cells -of_objects $driver]] }]
    }
    set bterm [$block findBTerm $name]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        utl::error FLW 984 "Slew violator $name is neither a pin nor a connected port"
    }
    return [lmap iterm [[$bterm getNet] getITerms] { expr {[$iterm isOutputSignal] ? [$iterm getInst] : [continue]} }]
}

foreach name $pins {
    foreach inst [drivers_of $name] {
        set master [[$inst getMaster] getName]
        if {![regsub {_R$} $master {_SL} twin]} continue
        set new [$db findMaster $twin]
        if {$new eq "NULL"} continue
        $inst swapMaster $new
        utl::info FLW 982 "[$inst getName]: $master to $twin, for $name"
        incr swapped
    }
}

# ----------------------------------------------------------------------
# Setup repair by Vt swap
# ----------------------------------------------------------------------

# A net routed again by the ECO can also lose the setup that placement
# estimates repaired (link_port_route_6: -86 ps at SS over a net rerouted
# across the replay memories). The cells of each failing path at SS are
# swapped to their SLVT twins, round by round, and a round that takes
# hold at FF below its floor is undone.
set setup_margin 3.0
set hold_floor   [expr {min(3.0, [worst_slack -corner fast -min])}]
set setup_swaps  0
for {set round 1} {$round <= 20} {incr round} {
    set ends [find_timing_paths -path_delay max -corner slow -group_path_count 400 \
        -endpoint_path_count 1 -slack_max $setup_margin]
    if {[llength $ends] == 0} break

    set batch {}
    foreach end $ends {
        foreach pin [[$end path] pins] {
            set inst [$block findInst [get_full_name [get_cells -of_objects $pin]]]
            if {$inst eq "NULL" || [dict exists $batch [$inst getName]]} continue
            set master [[$inst getMaster] getName]
            if {![regsub {_R$} $master {_SL} twin] || [$db findMaster $twin] eq "NULL"} continue
            dict set batch [$inst getName] [list $inst $master $twin]
        }
    }
    if {[dict size $batch] == 0} break

    set before [worst_slack -corner slow -max]
    dict for {name swap} $batch {
        lassign $swap inst master twin
        $inst swapMaster [$db findMaster $twin]
    }
    set hold [worst_slack -corner fast -min]
    if {$hold < $hold_floor} {
        dict for {name swap} $batch {
            lassign $swap inst master twin
            $inst swapMaster [$db findMaster $master]
        }
        utl::info FLW 985 [format "Setup swap round %d undone: hold %.1f ps at FF under %.1f" $round $hold $hold_floor]
        break
    }
    incr setup_swaps [dict size $batch]
    utl::info FLW 986 [format "Setup swap round %d: %d paths, %d cells to SLVT, setup %.1f to %.1f ps at SS, hold %.1f ps at FF" \
        $round [llength $ends] [dict size $batch] $before [worst_slack -corner slow -max] $hold]
}
utl::info FLW 987 "$setup_swaps cells swapped to SLVT for setup"

set left [sta::max_slew_violation_count]
utl::info FLW 983 [format "%d drivers swapped, %d slew violations left; setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $swapped $left [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
