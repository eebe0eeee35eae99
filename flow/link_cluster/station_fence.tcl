# ======================================================================
# station_fence.tcl    Fences for boundary, stations and reset pipeline
# ======================================================================

# Each switch link runs in a lane of the spine above its pin group at the
# south edge, north to the middle of its partition's spine edge and then
# across to it. The south boundary sits at the foot of the lane, and
# stations A and B at one third and two thirds of the route, so that
# every stage covers the same length. Each bank is fenced, with the
# inverters on its flops' QN outputs.
set block [ord::get_db_block]

proc snap {value step} {
    return [expr {int(round(double($value) / $step)) * $step}]
}

# Members of each bank, in one pass: its cells by name, and the inverter
# that each of its flops drives alone
set banks [dict create]
foreach inst [$block getInsts] {
    if {![regexp {^u_(south\d|station_[tr]x_[ab]\d|reset_pipeline)\.} [$inst getName] -> bank]} continue
    set bank [string map {station_tx_ station_ station_rx_ station_} $bank]
    dict lappend banks $bank $inst
    set output [$inst findITerm QN]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} continue
    set loads [lsearch -all -inline -not [[$output getNet] getITerms] $output]
    if {[llength $loads] == 1} {
        set load [[lindex $loads 0] getInst]
        if {[string match INV* [[$load getMaster] getName]]} { dict lappend banks $bank $load }
    }
}

proc cell_area {cells} {
    set area 0.0
    foreach inst $cells {
        set master [$inst getMaster]
        set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
    }
    return $area
}

# Fence of one bank: a box of the lane's width less a channel at each
# side, and the height that holds its cells at STATION_DENSITY, centred
# on the given height. Repair buffers join no fence, and the channels
# give them room beside the partitions and between the lanes.
proc make_fence {name cells west east centre {channel_um ""}} {
    if {$channel_um eq ""} { set channel_um $::env(FENCE_CHANNEL) }
    set block   [ord::get_db_block]
    set core    [$block getCoreArea]
    set row_h   [ord::microns_to_dbu 0.27]
    set site_w  [ord::microns_to_dbu 0.054]
    set channel [ord::microns_to_dbu $channel_um]
    set west    [expr {$west + $channel}]
    set east    [expr {$east - $channel}]
    set width  [expr {$east - $west}]
    set height [expr {[cell_area $cells] / $::env(STATION_DENSITY) / $width}]
    set south  [snap [expr {$centre - $height / 2}] $row_h]
    set south  [expr {max($south, [$core yMin])}]
    set north  [snap [expr {$south + $height}] $row_h]
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region [snap $west $site_w] $south [snap $east $site_w] $north
    set group [odb::dbGroup_create $region $name]
    foreach inst $cells { $group addInst $inst }
    utl::info FLW 1030 [format "%-12s %5d cells  x %8.2f to %8.2f  y %8.2f to %8.2f um" $name \
        [llength $cells] [ord::dbu_to_microns $west] [ord::dbu_to_microns $east] \
        [ord::dbu_to_microns $south] [ord::dbu_to_microns $north]]
    return $north
}

# ----------------------------------------------------------------------
# Lanes and routes
# ----------------------------------------------------------------------

foreach number {0 1 2 3 4 5 6 7} {
    set partition [$block findInst u_port$number]
    set box       [$partition getBBox]
    set middle    [expr {([$box yMin] + [$box yMax]) / 2}]
    set edge      [expr {$number < 4 ? [$box xMax] : [$box xMin]}]

    # Lane: the span of the port's pin group
    set west [$block getDieArea]
    set east 0
    set west [$west xMax]
    foreach bterm [$block getBTerms] {
        if {![string match sw${number}_* [$bterm getName]]} continue
        set pin [$bterm getBBox]
        set west [expr {min($west, [$pin xMin])}]
        set east [expr {max($east, [$pin xMax])}]
    }
    set lane   [expr {($west + $east) / 2}]
    set route  [expr {$middle + abs($lane - $edge)}]

    set south_cells [dict get $banks south$number]
    set a_cells     [dict get $banks station_a$number]
    set b_cells     [dict get $banks station_b$number]

    # South boundary at the foot of the lane
    set top [make_fence south$number $south_cells $west $east 0]

    # Stations along the route, never below the bank before them. A
    # station beyond the turn would stand in the partition's row, which
    # the lanes of the nearer ports leave free, so it stays in the lane
    # at the turn's height.
    foreach {station cells share} [list a $a_cells 1 b $b_cells 2] {
        set centre [expr {min($route * $share / 3.0, $middle)}]
        set height [expr {[cell_area $cells] / $::env(STATION_DENSITY) \
            / ($east - $west - 2 * [ord::microns_to_dbu $::env(FENCE_CHANNEL)])}]
        set centre [expr {max($centre, $top + $height / 2)}]
        set top [make_fence station_$station$number $cells $west $east $centre]
    }
    utl::info FLW 1031 [format "Port %d: lane at %.2f um, route %.1f um" $number \
        [ord::dbu_to_microns $lane] [ord::dbu_to_microns $route]]
}

# ----------------------------------------------------------------------
# Reset pipeline
# ----------------------------------------------------------------------

# One register of the pipeline drives the reset of every partition,
# station and the bridge. Its fence stands in the middle column of the
# spine, above the pins of the ring, clocks and test, at the height
# halfway between the reset pins of rows 0 and 3, so that the farthest
# loads are equally far. The column is already clear of the lane
# fences, so this fence takes all of it.
set west [[$block getDieArea] xMax]
set east 0
foreach bterm [$block getBTerms] {
    if {[regexp {^(sw|line)\d} [$bterm getName]] || [$bterm getSigType] in {POWER GROUND}} continue
    set pin  [$bterm getBBox]
    set west [expr {min($west, [$pin xMin])}]
    set east [expr {max($east, [$pin xMax])}]
}
set low    [[$block findInst u_port0] getBBox]
set high   [[$block findInst u_port3] getBBox]
set centre [expr {([$low yMin] + [$low yMax] + [$high yMin] + [$high yMax]) / 4}]
make_fence reset_pipeline [dict get $banks reset_pipeline] $west $east $centre 0
