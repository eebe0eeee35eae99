# ======================================================================
# cts_repair.tcl    Memory clocks on the tree, timing repair
# ======================================================================

set block [ord::get_db_block]

# ----------------------------------------------------------------------
# Memory clocks
# ----------------------------------------------------------------------

# Leaf nets of the tree: a buffer that drives register clock pins
set leaves {}
foreach net [$block getNets] {
    set driver ""
    set sinks  0
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver $iterm
        } elseif {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            incr sinks
        }
    }
    if {$driver ne "" && $sinks > 0} {
        lassign [$driver getAvgXY] ok x y
        lappend leaves [list $net $x $y $sinks]
    }
}

# Each memory clock pin joins the nearest leaf
foreach entry $::memory_clock_pins {
    lassign $entry inst_name pin_name
    set iterm [[$block findInst $inst_name] findITerm $pin_name]
    lassign [$iterm getAvgXY] ok pin_x pin_y
    set best ""
    foreach leaf $leaves {
        lassign $leaf net x y sinks
        set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
        if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $sinks] }
    }
    lassign $best net distance sinks
    $iterm connect $net
    utl::info FLW 961 [format "%s/%s on leaf %s (%d registers, %.1f um)" $inst_name $pin_name \
        [$net getName] $sinks [ord::dbu_to_microns $distance]]
}

# ----------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------

# SDC_FILE is no longer set at this stage, so the flow SDC comes under
# a name of its own. Its port delays now refer to the registers' mean
# arrival.
estimate_parasitics -placement
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC_FILE)
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------

repair_timing_helper
detailed_placement
optimize_mirroring
global_connect
utl::info FLW 962 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
