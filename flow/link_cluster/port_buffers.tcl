# ======================================================================
# port_buffers.tcl    Buffers at the line ports and column scan inputs
# ======================================================================

set block  [ord::get_db_block]
set db     [ord::get_db]
set buffer [$db findMaster $::env(LINE_PORT_BUFFER)]
if {$buffer eq "NULL"} { utl::error FLW 1140 "No master $::env(LINE_PORT_BUFFER)" }
set buffer_w [$buffer getWidth]
set site_w   [[[lindex [$block getRows] 0] getSite] getWidth]
set tap_w    [[$db findMaster $::env(TAP_CELL_NAME)] getWidth]

# Port name as a net or cell name: line3_rx_data[17] gives line3_rx_data_17
proc plain_name {name} {
    return [string trimright [string map {[ _ ] {}} $name] _]
}

# Buffer between a port and the partition pin on its net. The port keeps
# its net; the partition pin moves to the new one.
proc insert_port_buffer {bterm master cell_name net_name} {
    set block [ord::get_db_block]
    set net   [$bterm getNet]
    if {[$block findInst $cell_name] ne "NULL" || [$block findNet $net_name] ne "NULL"} {
        utl::error FLW 1141 "$cell_name or $net_name exists already"
    }
    set pins [$net getITerms]
    if {[llength $pins] != 1 || ![[[[lindex $pins 0] getInst] getMaster] isBlock]} {
        utl::error FLW 1142 "[$bterm getName] reaches [llength $pins] pins, one partition pin expected"
    }
    set pin   [lindex $pins 0]
    set inst  [odb::dbInst_create $block $master $cell_name]
    set inner [odb::dbNet_create $block $net_name]
    $pin disconnect
    $pin connect $inner
    if {[$bterm getIoType] eq "INPUT"} {
        [$inst findITerm A] connect $net
        [$inst findITerm Y] connect $inner
    } else {
        [$inst findITerm A] connect $inner
        [$inst findITerm Y] connect $net
    }
    return [list $inst $pin]
}

# ----------------------------------------------------------------------
# Line strip slots
# ----------------------------------------------------------------------

# The rows between the core edge and a partition, cut short by the halo,
# hold a tap at each end and the buffers between them
proc strip_slots {partition west} {
    upvar buffer_w buffer_w tap_w tap_w
    set box   [$partition getBBox]
    set slots {}
    foreach row [[ord::get_db_block] getRows] {
        set rbox [$row getBBox]
        if {[$rbox yMin] < [$box yMin] || [$rbox yMax] > [$box yMax]} continue
        if {$west && [$rbox xMax] > [$box xMin]} continue
        if {!$west && [$rbox xMin] < [$box xMax]} continue
        set low  [expr {[$rbox xMin] + $tap_w}]
        set high [expr {[$rbox xMax] - $tap_w}]
        set x    [expr {$west ? $low : $high - $buffer_w}]
        while {$x >= $low && $x + $buffer_w <= $high} {
            lappend slots [list $x [$rbox yMin] [$row getOrient]]
            set x [expr {$west ? $x + $buffer_w : $x - $buffer_w}]
        }
    }
    if {![llength $slots]} {
        utl::error FLW 1143 "No strip rows beside [$partition getName]"
    }
    return $slots
}

# ----------------------------------------------------------------------
# Line ports
# ----------------------------------------------------------------------

# Each buffer takes the free slot nearest its partition pin, nearest the
# die edge first, and is fixed there. The placement is legal as it
# stands, so the detailed placer and the later repairs leave it.
set line_cells {}
set line_nets  {}
set worst_shift 0
foreach number {0 1 2 3 4 5 6 7} {
    set partition [$block findInst u_port$number]
    set west      [expr {$number < 4}]
    set slots     [strip_slots $partition $west]
    set free      [lrepeat [llength $slots] 1]

    set ports {}
    foreach bterm [$block getBTerms] {
        if {[string match line${number}_* [$bterm getName]]} { lappend ports $bterm }
    }
    foreach bterm $ports {
        set name [plain_name [$bterm getName]]
        lassign [insert_port_buffer $bterm $buffer port_buffer_$name ${name}_port] inst pin
        set pin_box [$pin getBBox]
        set pin_y   [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]

        set best ""
        set best_distance ""
        set index 0
        foreach slot $slots {
            if {[lindex $free $index]} {
                set centre   [expr {[lindex $slot 1] + [$buffer getHeight] / 2}]
                set distance [expr {abs($centre - $pin_y)}]
                if {$best eq "" || $distance < $best_distance} {
                    set best $index
                    set best_distance $distance
                }
            }
            incr index
        }
        if {$best eq ""} {
            utl::error FLW 1144 "Line strip beside u_port$number is full at [$bterm getName]"
        }
        lset free $best 0
        lassign [lindex $slots $best] x y orient
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus FIRM
        set worst_shift [expr {max($worst_shift, $best_distance)}]
        lappend line_cells $inst
        lappend line_nets [$bterm getNet] [[$inst findITerm [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]] getNet]
    }
}

# ----------------------------------------------------------------------
# Scan inputs of the partition columns
# ----------------------------------------------------------------------

# Chains 0 to 7 enter the partitions straight from their pins at the
# south edge. Each gets a buffer at its pin, named as the top's own
# chains are named at stitching; the resizer repeats the rest of the net.
# The timing-driven placer may have buffered a chain already.
set scan_count 0
for {set chain 0} {$chain < 8} {incr chain} {
    set bterm [$block findBTerm "scan_in\[$chain\]"]
    set loads [lmap iterm [[$bterm getNet] getITerms] { [$iterm getInst] getMaster }]
    if {![llength [lsearch -all -inline [lmap master $loads { $master isBlock }] 1]]} continue
    lassign [insert_port_buffer $bterm $buffer scan_input_buffer_$chain scan_chain_${chain}_head] inst pin
    set core [$block getCoreArea]
    set box  [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x    [expr {([$box xMin] + [$box xMax]) / 2}]
    set x    [expr {$x - $x % $site_w}]
    $inst setLocation $x [$core yMin]
    $inst setPlacementStatus PLACED
    incr scan_count
}

# ----------------------------------------------------------------------
# Inputs with several loads
# ----------------------------------------------------------------------

# Resets, test_mode, the ring's valid and the switch links' valid bits
# fan out from their pins to several cells. Each gets a buffer of its own
# at the core edge below its pin, which the resizer may size and repeat.
# A synchronizer's first stage fed straight from its pin held the shift
# hold repair of link_cluster_grt_12 at -63.0 ps while it spent its buffer
# limit, and four delay cells at the pin then closed it.
set fanout_master [$db findMaster BUFx4_ASAP7_75t_R]
if {$fanout_master eq "NULL"} { utl::error FLW 1146 "No master BUFx4_ASAP7_75t_R" }
set core [$block getCoreArea]
set fanout_count 0
foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$bterm getIoType] ne "INPUT" || [$net getSigType] ne "SIGNAL"} continue
    if {[string match line* [$bterm getName]] || [$bterm getName] in {link_clk ring_clk}} continue
    set loads [$net getITerms]
    if {[llength $loads] < 2} continue

    set name  [plain_name [$bterm getName]]
    set inst  [odb::dbInst_create $block $fanout_master port_buffer_$name]
    set inner [odb::dbNet_create $block ${name}_port]
    foreach load $loads {
        $load disconnect
        $load connect $inner
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $inner

    set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    set x   [expr {([$box xMin] + [$box xMax]) / 2}]
    set y   [expr {([$box yMin] + [$box yMax]) / 2}]
    set x   [expr {min(max($x, [$core xMin]), [$core xMax] - [$fanout_master getWidth])}]
    set y   [expr {min(max($y, [$core yMin]), [$core yMax] - [$fanout_master getHeight])}]
    $inst setLocation [expr {$x - $x % $site_w}] $y
    $inst setPlacementStatus PLACED
    incr fanout_count
}

# ----------------------------------------------------------------------
# Supplies and dont_touch
# ----------------------------------------------------------------------

# Supply pins first, since global_connect skips a cell marked dont_touch
global_connect
foreach inst $line_cells { $inst setDoNotTouch 1 }
foreach net $line_nets { $net setDoNotTouch 1 }
utl::info FLW 1145 [format "Port buffers: %d line ports in the strips, farthest %.3f um from its pin's height; %d scan inputs; %d inputs with several loads" \
    [llength $line_cells] [ord::dbu_to_microns $worst_shift] $scan_count $fanout_count]
