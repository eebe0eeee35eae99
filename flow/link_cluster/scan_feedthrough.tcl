# ======================================================================
# scan_feedthrough.tcl    Chain ends of the partition columns down the
#                         spine
# ======================================================================

# Chains 0 to 3 leave the west column at the north edge of u_port3, and
# chains 4 to 7 the east column at the north edge of u_port4, while
# their scan_out pins stand at the south edge. The resizer buffered
# these nets along a straight line over the partitions, and the global
# route of link_cluster_grt_9 took two of them over a partition on
# layers that the partition blocks (903 overflow, all on those two
# nets). Here each net gets a chain of buffers in the spine, beside the
# column, that the later repairs keep as it is (dont_touch), so that
# the wire crosses no partition.
set block  [ord::get_db_block]
set db     [ord::get_db]
set buffer [$db findMaster $::env(SCAN_FEEDTHROUGH_BUFFER)]
if {$buffer eq "NULL"} { utl::error FLW 1130 "No master $::env(SCAN_FEEDTHROUGH_BUFFER)" }
set step   [ord::microns_to_dbu $::env(SCAN_FEEDTHROUGH_STEP)]
set inset  [ord::microns_to_dbu $::env(SCAN_FEEDTHROUGH_INSET)]
set core   [$block getCoreArea]
set height [$buffer getHeight]

# West column ends at u_port3, east column at u_port4
set ends {u_port3 0 u_port4 4}
set count 0
set removed 0
set ::scan_feedthrough_cells {}
set ::scan_feedthrough_nets {}
foreach {name first} $ends {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} { utl::error FLW 1131 "No partition $name" }
    set box [$inst getBBox]
    # Spine side of the column: east of the west column, west of the east
    if {[string match *MY* [$inst getOrient]]} {
        set x [expr {[$box xMin] - $inset}]
    } else {
        set x [expr {[$box xMax] + $inset}]
    }
    set top [expr {[$box yMax] - $height}]
    for {set bit 0} {$bit < 4} {incr bit} {
        set net   [[$inst findITerm "scan_out\[$bit\]"] getNet]
        set port  "scan_out\[[expr {$first + $bit}]\]"
        set bterm [$block findBTerm $port]
        if {$net eq "NULL"} { utl::error FLW 1132 "$name/scan_out\[$bit\] is open" }

        # Buffers that global placement already put on the net, in order
        set old {}
        set end $net
        while {[llength [$end getBTerms]] == 0} {
            set loads [lsearch -all -inline -not -exact [lmap iterm [$end getITerms] {
                expr {[$iterm isOutputSignal] ? "" : $iterm}
            }] ""]
            if {[llength $loads] != 1} {
                utl::error FLW 1133 "[$end getName] on the way to $port has [llength $loads] loads, 1 expected"
            }
            set cell [[lindex $loads 0] getInst]
            if {![string match BUF* [[$cell getMaster] getName]]} {
                utl::error FLW 1135 "[$cell getName] on the way to $port is not a buffer"
            }
            lappend old $cell
            set end [[$cell findITerm Y] getNet]
        }
        if {[$bterm getNet] ne $end || [llength [$end getITerms]] != 1} {
            utl::error FLW 1136 "[$end getName] does not end at $port alone"
        }
        foreach cell $old {
            set between [[$cell findITerm Y] getNet]
            odb::dbInst_destroy $cell
            if {$between ne $end} { odb::dbNet_destroy $between }
        }
        if {$end eq $net} {
            # No buffer yet: the port gets a net of its own
            $bterm disconnect
            set end [odb::dbNet_create $block "scan_feedthrough_${name}_${bit}_out"]
            $bterm connect $end
        }
        set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
        set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]

        # Stations down the spine, then one at the pin
        set points {}
        for {set y $top} {$y > [$core yMin] + $step / 2} {set y [expr {$y - $step}]} {
            lappend points [list $x $y]
        }
        lappend points [list $pin_x [$core yMin]]

        # The partition's pin keeps its net and the port its own; each
        # buffer drives a new net, the last one the port's
        set previous $net
        set index 0
        foreach point $points {
            set cell [odb::dbInst_create $block $buffer "scan_feedthrough_${name}_${bit}_$index"]
            lassign $point px py
            $cell setLocation $px $py
            $cell setPlacementStatus PLACED
            [$cell findITerm A] connect $previous
            if {$index == [llength $points] - 1} {
                set next $end
            } else {
                set next [odb::dbNet_create $block "scan_feedthrough_${name}_${bit}_$index"]
            }
            [$cell findITerm Y] connect $next
            lappend ::scan_feedthrough_cells $cell
            lappend ::scan_feedthrough_nets $previous
            set previous $next
            incr index
            incr count
        }
        lappend ::scan_feedthrough_nets $previous
        incr removed [llength $old]
    }
}

# Supply pins first, since global_connect skips a cell marked dont_touch
global_connect
foreach cell $::scan_feedthrough_cells { $cell setDoNotTouch 1 }
foreach net $::scan_feedthrough_nets { $net setDoNotTouch 1 }
utl::info FLW 1134 [format "Scan feedthrough: %d buffers on 8 chain ends in place of %d, %.0f um apart, %.1f um into the spine" \
    $count $removed [ord::dbu_to_microns $step] [ord::dbu_to_microns $inset]]
