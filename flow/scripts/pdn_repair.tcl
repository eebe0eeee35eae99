# ======================================================================
# pdn_repair.tcl    Rail-to-strap via stacks in the macro halos
# ======================================================================

# The macro grid's halo reaches 2 um past a macro, but rows start 1.08 um
# below it, so the two rows nearest each macro kept their rails without a
# via stack to the M5 straps over the macro's whole width. Those rails
# are fed from their ends, and sign-off read up to 2.9% of static drop
# there against 1% elsewhere. Each missing stack is added where a rail
# crosses a strap of its own net, and the router then clears any signal
# wire in its way.
set block [ord::get_db_block]
set stack {VIA23_1_3_36_36 VIA34_1_2_58_52 VIA45_1_2_58_58}
set clearance [ord::microns_to_dbu 1.0]

set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set box [$inst getBBox]
        lappend macros [list [expr {[$box xMin] - $clearance}] [expr {[$box yMin] - $clearance}] \
            [expr {[$box xMax] + $clearance}] [expr {[$box yMax] + $clearance}]]
    }
}

proc near_macro {macros x y} {
    foreach box $macros {
        lassign $box x0 y0 x1 y1
        if {$x >= $x0 && $x <= $x1 && $y >= $y0 && $y <= $y1} { return 1 }
    }
    return 0
}

set new_shapes {}
set added      0
foreach net_name {VDD VSS} {
    set net    [$block findNet $net_name]
    set rails  {}
    set straps {}
    set stacks {}
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getBlockVia]
                if {$via ne "NULL" && [$via getName] eq [lindex $stack 0]} {
                    dict set stacks [expr {([$box xMin] + [$box xMax]) / 2}],[expr {([$box yMin] + [$box yMax]) / 2}] 1
                }
                continue
            }
            set layer [[$box getTechLayer] getName]
            if {$layer eq "M2" && [$box getWireShapeType] eq "FOLLOWPIN"} {
                lappend rails [list [$box xMin] [$box xMax] [expr {([$box yMin] + [$box yMax]) / 2}]]
            } elseif {$layer eq "M5"} {
                lappend straps [list [expr {([$box xMin] + [$box xMax]) / 2}] [$box yMin] [$box yMax]]
            }
        }
    }

    set swire [odb::dbSWire_create $net ROUTED]
    foreach rail $rails {
        lassign $rail x_low x_high y
        foreach strap $straps {
            lassign $strap x y_low y_high
            if {$x < $x_low || $x > $x_high || $y < $y_low || $y > $y_high} continue
            if {[dict exists $stacks $x,$y] || [near_macro $macros $x $y]} continue
            foreach via_name $stack {
                lappend new_shapes [odb::dbSBox_create $swire [$block findVia $via_name] $x $y STRIPE]
            }
            dict set stacks $x,$y 1
            incr added
        }
    }
}
utl::info FLW 975 "$added rail-to-strap via stacks added in the macro halos"

# With the extra straps the router left a signal wire on a strap's track,
# so wires near the new shapes are destroyed and routed again
if {[info exists ::env(ECO_MACRO_STRAPS)] && $::env(ECO_MACRO_STRAPS)} {
    source [file join [file dirname [info script]] clear_under_supply.tcl]
    clear_under_supply $block $new_shapes
}
