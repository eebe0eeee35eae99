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

set left [sta::max_slew_violation_count]
utl::info FLW 983 [format "%d drivers swapped, %d slew violations left; setup %.1f ps at SS, hold %.1f ps at SS and %.1f ps at FF" \
    $swapped $left [worst_slack -corner slow -max] [worst_slack -corner slow -min] [worst_slack -corner fast -min]]

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
