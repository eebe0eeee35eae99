# ======================================================================
# net_wires.tcl    Signal nets left without a wire, and their reroute
# ======================================================================

# The incremental global route of an ECO routes again only the nets that
# it saw change, through the database's callbacks on connections and
# cell moves. A wire destroyed for another reason, such as a supply
# shape drawn over it, leaves its net out, and the detailed route then
# ends with that net open and reports no violation: link_port_signoff_4
# found ring_down_in_frame[4] so after the partition's ECO.

# Signal nets with two or more pins and no wire
proc nets_without_wire {block} {
    set open {}
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        set pins [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}]
        if {$pins < 2} continue
        if {[$net getWire] eq "NULL"} { lappend open $net }
    }
    return $open
}

# Marks a net as changed for the incremental global route by taking one
# of its pins off and putting it back, which leaves the connections as
# they were. Call it between -start_incremental and -end_incremental.
proc mark_net_changed {net} {
    set iterms [$net getITerms]
    if {[llength $iterms] > 0} {
        set iterm [lindex $iterms 0]
        $iterm disconnect
        $iterm connect $net
        return
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] == 0} return
    set bterm [lindex $bterms 0]
    $bterm disconnect
    $bterm connect $net
}

# Pins of a net with their locations in um, and its global route
# guides, for the log
proc describe_open_net {net} {
    set pins {}
    foreach iterm [$net getITerms] {
        lassign [$iterm getAvgXY] ok x y
        lappend pins [format "%s/%s (%.2f, %.2f)" [[$iterm getInst] getName] [[$iterm getMTerm] getName] \
            [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]]
    }
    foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend pins [format "port %s (%.2f, %.2f)" [$bterm getName] \
            [ord::dbu_to_microns [$box xCenter]] [ord::dbu_to_microns [$box yCenter]]]
    }
    utl::warn FLW 994 "[$net getName]: no wire, [llength [$net getGuides]] guides, pins [join $pins {, }]"
}

# Fails the stage on any signal net without a wire
proc require_net_wires {block stage} {
    set open [nets_without_wire $block]
    if {[llength $open] > 0} {
        foreach net [lrange $open 0 19] { describe_open_net $net }
        set names {}
        foreach net [lrange $open 0 19] { lappend names [$net getName] }
        utl::error FLW 990 "$stage: [llength $open] signal nets have no wire: $names"
    }
    utl::info FLW 991 "$stage: every signal net with two or more pins has a wire"
}
