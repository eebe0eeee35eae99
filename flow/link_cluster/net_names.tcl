# ======================================================================
# net_names.tcl    Nets named as an instance are renamed
# ======================================================================

# A SPEF names a net's inner nodes NET:N and a cell's pins INST:PIN, so
# a net that has an instance's name reads as a cell with pins N, and the
# reader leaves the net without parasitics (STA-1652). The placement's
# chain-end buffers of link_cluster_route_5 drive nets of their own name
# (scan_feedthrough_*), which left their wires out of the final report's
# timing. Before the final database and its SPEF are written, each such
# net takes the suffix _net, and the stage fails if a name is still shared.
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[$block findInst $name] eq "NULL"} continue
    set new "${name}_net"
    for {set index 1} {[$block findNet $new] ne "NULL"} {incr index} {
        set new "${name}_net_$index"
    }
    if {![$net rename $new]} {
        utl::error FLW 1150 "Net $name could not be renamed to $new"
    }
    incr renamed
}
set shared 0
foreach net [$block getNets] {
    if {![$net isSpecial] && [$block findInst [$net getName]] ne "NULL"} { incr shared }
}
if {$shared > 0} {
    utl::error FLW 1151 "$shared nets still share a name with an instance"
}
utl::info FLW 1152 "Net names: $renamed nets that shared an instance's name renamed"
