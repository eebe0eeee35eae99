# ======================================================================
# scan_swap.tcl    Flops swapped for their SDFH scan twins
# ======================================================================

# scan_replace fails on asap7, so the swap is done in the database. The
# twin has more pins than the flop, which swapMaster refuses, so each
# flop is rebuilt under its own name with the twin as master. CLK, D and
# QN keep their nets, SE goes to scan_en, and SI stays open until the
# chains are stitched.
set block   [ord::get_db_block]
set db      [ord::get_db]
set enable  [[$block findBTerm scan_en] getNet]
if {$enable eq "NULL"} {
    set enable [odb::dbNet_create $block scan_en]
    [$block findBTerm scan_en] connect $enable
}

set swapped 0
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {![regexp {^DFFHQN} $name]} continue
    set twin [$db findMaster [regsub {^DFFHQN} $name SDFH]]
    if {$twin eq "NULL"} { utl::error FLW 921 "No scan twin for $name" }
    set instance_name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
        dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $instance_name]
    dict for {pin net} $nets {
        if {$net ne "NULL"} { [$inst findITerm $pin] connect $net }
    }
    [$inst findITerm SE] connect $enable
    incr swapped
}

# Flops and latches of any other kind
foreach inst [$block getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $name]} {
        utl::error FLW 922 "Register [$inst getName] ($name) has no scan twin"
    }
}
utl::info FLW 920 "Scan swap: $swapped flops now SDFH"
