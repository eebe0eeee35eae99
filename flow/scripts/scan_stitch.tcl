# ======================================================================
# scan_stitch.tcl    Scan chains stitched by location
# ======================================================================

# The placement is split into SCAN_CHAINS columns of equal flop count,
# west to east, and each column is walked from south to north in bands
# of SCAN_BAND_HEIGHT, alternating direction. Chain i runs from
# scan_in[i] to scan_out[i], each end through a port buffer. SDFH has
# only QN, so every link inverts: flop k of a chain holds the bit
# shifted in, inverted k times (see the chain file for each parity).
set block  [ord::get_db_block]
set db     [ord::get_db]
set core   [$block getCoreArea]
set count  $::env(SCAN_CHAINS)
set band   [ord::microns_to_dbu $::env(SCAN_BAND_HEIGHT)]
set buffer [$db findMaster $::env(SCAN_PORT_BUFFER)]
if {$buffer eq "NULL"} { utl::error FLW 950 "No master $::env(SCAN_PORT_BUFFER)" }

# ----------------------------------------------------------------------
# Flops
# ----------------------------------------------------------------------

set flops {}
foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    if {[[$inst findITerm SI] getNet] ne "NULL"} {
        utl::error FLW 951 "[$inst getName] is already stitched"
    }
    set box [$inst getBBox]
    lappend flops [list [expr {([$box xMin] + [$box xMax]) / 2}] \
        [expr {([$box yMin] + [$box yMax]) / 2}] $inst]
}
set total [llength $flops]
if {$total < $count} { utl::error FLW 952 "$total scan flops for $count chains" }

# ----------------------------------------------------------------------
# Chain order
# ----------------------------------------------------------------------

proc port_x {name} {
    set box [lindex [[lindex [[[ord::get_db_block] findBTerm $name] getBPins] 0] getBoxes] 0]
    return [expr {([$box xMin] + [$box xMax]) / 2}]
}

set flops  [lsort -integer -index 0 $flops]
set chains {}
set start  0
for {set chain 0} {$chain < $count} {incr chain} {
    set size   [expr {$total / $count + ($chain < $total % $count ? 1 : 0)}]
    set column [lrange $flops $start [expr {$start + $size - 1}]]
    incr start $size

    # First band runs towards the scan_in pin
    set west    [lindex $column 0 0]
    set east    [lindex $column end 0]
    set pin_x   [port_x "scan_in\[$chain\]"]
    set flip    [expr {abs($pin_x - $east) < abs($pin_x - $west)}]
    set ordered {}
    foreach flop $column {
        lassign $flop x y inst
        set row [expr {($y - [$core yMin]) / $band}]
        set key [expr {($row + $flip) % 2 ? -$x : $x}]
        lappend ordered [list $row $key $inst]
    }
    set ordered [lsort -integer -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    lappend chains [lmap entry $ordered { lindex $entry 2 }]
}

# No chain may end on the first stage of a synchronizer: such a flop
# moves one place up its chain
set moved 0
for {set chain 0} {$chain < $count} {incr chain} {
    set order [lindex $chains $chain]
    set last  [expr {[llength $order] - 1}]
    set index $last
    while {$index > 0 && [string match $::env(SCAN_END_AVOID) [[lindex $order $index] getName]]} {
        incr index -1
    }
    if {$index != $last} {
        set keep  [lindex $order $index]
        set order [lreplace $order $index $index]
        lappend order $keep
        lset chains $chain $order
        incr moved
    }
}

# ----------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------

proc place_near {inst name} {
    set block [ord::get_db_block]
    set core  [$block getCoreArea]
    set box   [lindex [[lindex [[$block findBTerm $name] getBPins] 0] getBoxes] 0]
    set x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set y     [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - [[$inst getMaster] getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# Tie cells that drove scan_out in the RTL are removed
proc drop_ties {net} {
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![string match TIE* [[$inst getMaster] getName]]} {
            utl::error FLW 953 "[$net getName] is driven by [$inst getName], not a tie cell"
        }
        $iterm disconnect
        set used 0
        foreach other [$inst getITerms] {
            if {[$other isInputSignal] || [$other isOutputSignal]} {
                if {[$other getNet] ne "NULL"} { incr used }
            }
        }
        if {!$used} { odb::dbInst_destroy $inst }
    }
}

# ----------------------------------------------------------------------
# Stitching
# ----------------------------------------------------------------------

set file   [open $::env(REPORTS_DIR)/scan_chains.txt w]
puts $file "# chain position parity instance"
puts $file "# parity 1: the flop holds the inverse of the bit shifted in at scan_in"

for {set chain 0} {$chain < $count} {incr chain} {
    set order [lindex $chains $chain]

    set input  [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set head   [odb::dbNet_create $block scan_chain_${chain}_head]
    set inst   [odb::dbInst_create $block $buffer scan_input_buffer_$chain]
    [$inst findITerm A] connect $input
    [$inst findITerm Y] connect $head
    place_near $inst "scan_in\[$chain\]"

    set previous $head
    set length   0
    set wire     0
    set position 0
    set last_x   ""
    foreach flop $order {
        if {[[$flop findITerm SE] getNet] eq "NULL"} {
            utl::error FLW 954 "[$flop getName] has SE open"
        }
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
            set previous [odb::dbNet_create $block [$flop getName]_scan]
            [$flop findITerm QN] connect $previous
        }
        set box [$flop getBBox]
        if {$last_x ne ""} {
            incr wire [expr {abs([$box xMin] - $last_x) + abs([$box yMin] - $last_y)}]
        }
        set last_x [$box xMin]
        set last_y [$box yMin]
        puts $file "$chain $position [expr {$position % 2}] [$flop getName]"
        incr position
    }

    set output [[$block findBTerm "scan_out\[$chain\]"] getNet]
    drop_ties $output
    set inst [odb::dbInst_create $block $buffer scan_output_buffer_$chain]
    [$inst findITerm A] connect $previous
    [$inst findITerm Y] connect $output
    place_near $inst "scan_out\[$chain\]"

    set size [llength $order]
    utl::info FLW 955 [format "Scan chain %d: %d flops, %.0f um between flops, scan_out %s" \
        $chain $size [ord::dbu_to_microns $wire] \
        [expr {$size % 2 ? "inverted" : "not inverted"}]]
}
close $file
utl::info FLW 956 "Scan stitch: $total flops in $count chains, $moved chain ends moved off synchronizers"

# The buffers are legalized with the clock tree
global_connect
