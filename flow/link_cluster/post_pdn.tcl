# ======================================================================
# post_pdn.tcl    After the grid: strap ends, strip pieces, pins
# ======================================================================

# The spine's M6 strap ends step back from the mirrored partitions
# (spine_straps.tcl), the line strips lose their M6 pieces, and the pins
# are placed on the grid as it then stands (pin_place.tcl).
source $::env(ROOT)/flow/link_cluster/spine_straps.tcl
set cut [trim_spine_straps [ord::get_db_block] $::env(STRAP_CLEAR) $::env(STRAP_NEAR)]
if {$cut == 0} {
    utl::error FLW 1204 "No spine strap end within $::env(STRAP_NEAR) um of a partition: the grid has changed"
}

# The core grid leaves 1 um pieces of its M6 straps in the line strips.
# A piece on the height of a partition's M6 line pin would block the link
# that crosses the strip straight to the pin, so such pieces and their V5
# vias are taken out. The other pieces stay, because they are the only
# joints between the strips' M5 straps, which feed the port buffers'
# rails, and the outermost M7 straps. Without them the strip rails hang
# on the channel rows over up to 65 um of M5.
set block   [ord::get_db_block]
set m6      [[ord::get_db_tech] findLayer M6]
set columns [lmap name {u_port0 u_port4} { [$block findInst $name] getBBox }]
set columns_west [[lindex $columns 0] xMin]
set columns_east [[lindex $columns 1] xMax]

# Heights of the M6 line pins, one track either side
set clearance [$m6 getPitch]
set pin_heights {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} continue
        set on_m6 0
        foreach mpin [[$iterm getMTerm] getMPins] {
            foreach box [$mpin getGeometry] {
                if {[$box getTechLayer] eq $m6} { set on_m6 1 }
            }
        }
        if {!$on_m6} continue
        set pin [$iterm getBBox]
        lappend pin_heights [list [expr {[$pin yMin] - $clearance}] [expr {[$pin yMax] + $clearance}]]
    }
}
if {![llength $pin_heights]} {
    utl::error FLW 1206 "No M6 line pin on the partitions"
}

set stubs 0
set kept  0
set vias  0
foreach name {VDD VSS} {
    foreach swire [[$block findNet $name] getSWires] {
        # Pieces on a pin height
        set doomed {}
        foreach box [$swire getWires] {
            if {[$box isVia] || [$box getTechLayer] ne $m6} continue
            if {[$box xMax] > $columns_west && [$box xMin] < $columns_east} continue
            set blocking 0
            foreach height $pin_heights {
                lassign $height bottom top
                if {[$box yMin] < $top && [$box yMax] > $bottom} { set blocking 1; break }
            }
            if {$blocking} { lappend doomed $box; incr stubs } else { incr kept }
        }

        # V5 vias on those pieces
        set pieces $doomed
        foreach box [$swire getWires] {
            if {![$box isVia]} continue
            set via [$box getBlockVia]
            if {$via eq "NULL"} { set via [$box getTechVia] }
            if {[$via getTopLayer] ne $m6} continue
            foreach piece $pieces {
                if {[$box xMin] >= [$piece xMin] && [$box xMax] <= [$piece xMax] &&
                    [$box yMin] >= [$piece yMin] && [$box yMax] <= [$piece yMax]} {
                    lappend doomed $box
                    incr vias
                    break
                }
            }
        }
        foreach box $doomed { odb::dbSBox_destroy $box }
    }
}
utl::info FLW 1205 "$stubs M6 strap pieces on line pin heights and $vias V5 vias removed from the line strips, $kept pieces kept"

source $::env(ROOT)/flow/link_cluster/pin_place.tcl
