# ======================================================================
# check_wires.tcl    Every signal net of a layout has a wire
# ======================================================================

# Reads WIRES_ODB and fails on any signal net with two or more pins and
# no wire, the open that the partition's ECO once left unreported
# (link_port_signoff_4). WIRES_DAMAGE=1 destroys the wire of the first
# such net that has one, in memory only, to show the check failing.

source [file join [file dirname [info script]] .. flow scripts net_wires.tcl]

set odb $::env(WIRES_ODB)
if {![file exists $odb]} {
    puts "FAIL  check-wires  $odb not found"
    exit 1
}
read_db $odb
set block [ord::get_db_block]
puts "database: $odb"

if {[info exists ::env(WIRES_DAMAGE)] && $::env(WIRES_DAMAGE) eq "1"} {
    foreach net [$block getNets] {
        if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
        if {[llength [$net getITerms]] + [llength [$net getBTerms]] < 2} continue
        if {[$net getWire] eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        puts "damage: wire of [$net getName] destroyed"
        break
    }
}

set routed 0
foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2} { incr routed }
}
set open [nets_without_wire $block]
puts "nets: $routed signal nets with two or more pins, [llength $open] without a wire"
if {$routed == 0} {
    puts "FAIL  check-wires  no signal net found in $odb"
    exit 1
}
if {[llength $open] > 0} {
    foreach net [lrange $open 0 19] { describe_open_net $net }
    puts "FAIL  check-wires  [llength $open] signal nets without a wire"
    exit 1
}
puts "PASS  check-wires  every signal net has a wire"
