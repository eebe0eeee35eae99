# ======================================================================
# cts_prepare.tcl    Scan chains, clock wire model, memory clocks
# ======================================================================

source [file join [file dirname [info script]] scan_stitch.tcl]

# Clock wires on M5
# The platform models clock wires at 51 ohm/um, and M5 has 19, so the
# tree builder would place too many buffers.
set_wire_rc -clock -layer M5

# Memory clock pins
# The tree builder puts the memories on a macro tree of their own,
# which clocks them well before the registers. Their clock pins are
# taken off the clock net here and hung on the register tree after it
# is built.
proc clocks_registers {net} {
    foreach iterm [$net getITerms] {
        if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
            return 1
        }
    }
    return 0
}

set ::memory_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || ![clocks_registers $net]} continue
        lappend ::memory_clock_pins [list [$inst getName] [[$iterm getMTerm] getName] [$net getName]]
        $iterm disconnect
    }
}
utl::info FLW 960 "[llength $::memory_clock_pins] memory clock pins off the tree"
