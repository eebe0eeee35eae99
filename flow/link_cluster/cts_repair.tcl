# ======================================================================
# cts_repair.tcl    Partition branch, register delay, timing repair
# ======================================================================

source /opt/signoff/sdc.tcl
set block [ord::get_db_block]
set db    [ord::get_db]
set ::clock_tree_built 1

# Clock wires are estimated as M5, as in the clock report, whose skew
# at this stage came within 4 ps of the routed one (161.7 against
# 165.7 ps at SS, link_cluster_route_3). The flow's default clock wire
# has 2.7 times the resistance.
set_wire_rc -clock -layer M5

proc place_buffer {name master x y} {
    set block [ord::get_db_block]
    set inst  [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
    $inst setLocation [expr {int($x)}] [expr {int($y)}]
    $inst setPlacementStatus PLACED
    return $inst
}

proc clock_net {name} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $net setSigType CLOCK
    return $net
}

# Trunk and partition branch nets run up to about 150 um between
# buffers. They get double spacing, so that a neighbour's coupling does
# not move the arrival at either side of a boundary.
create_ndr -name clock_trunk -spacing {*2}
proc trunk_net {name} {
    set net [clock_net $name]
    assign_ndr -ndr clock_trunk -net $name
    return $net
}

# ----------------------------------------------------------------------
# Late leaves of the register tree
# ----------------------------------------------------------------------

# The builder clustered two leaves at the spine's south-west corner, with
# spine_ring_frame registers that cross to u_port0 and u_port7, under a
# branch that ends 230 um further north, and the repair of long clock
# wires then put two buffers on the way back south. Those registers came
# 85 ps after the mean of the tree, and the boundary skew at u_port0 and
# u_port7 reached 132 ps at SS (link_cluster_cts_7). A leaf whose
# registers arrive more than 30 ps (leaf_late) after the mean of all leaves
# is hung from the nearest branch buffer whose own leaves are not late,
# and buffers left without loads are removed.
set leaf_late 30.0
proc plain_name {name} { return [string map {\\ {}} $name] }

proc leaf_means {} {
    estimate_parasitics -placement
    set times [dict create]
    dict for {pin corners} [dict get [::clock_arrival::latencies [::clock_arrival::macros]] link_clk] {
        dict set times [get_full_name $pin] [expr {[dict get $corners slow] * 1e12}]
    }
    set means [dict create]
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match clkbuf_leaf_*_link_clk_regs [$inst getName]]} continue
        set values {}
        foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
            if {![$iterm isInputSignal]} continue
            set key [plain_name [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]
            if {[dict exists $times $key]} { lappend values [dict get $times $key] }
        }
        if {[llength $values]} {
            dict set means [$inst getName] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        }
    }
    return $means
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return NULL
}

# A moved leaf can make its new branch late in turn: link_cluster_grt_9
# kept a leaf 59 ps after the mean after one pass. The move is repeated
# on fresh means, up to three passes, until no leaf is late.
set moved_total 0
for {set pass 1} {$pass <= 3} {incr pass} {
    set means  [leaf_means]
    set centre [expr {[tcl::mathop::+ {*}[dict values $means]] / [dict size $means]}]
    set late   [dict filter $means script {name mean} { expr {$mean > $centre + $leaf_late} }]
    set worst  [tcl::mathfunc::max {*}[dict values $means]]

    # Branch buffers that drive leaves, each with the latest of its leaves
    set branches [dict create]
    dict for {name mean} $means {
        set parent [driver_of [[[$block findInst $name] findITerm A] getNet]]
        if {$parent eq "NULL"} continue
        set key [$parent getName]
        if {![dict exists $branches $key] || [dict get $branches $key] < $mean} { dict set branches $key $mean }
    }
    set moved 0
    dict for {name mean} $late {
        set leaf [$block findInst $name]
        lassign [$leaf getLocation] x y
        set best ""
        set best_distance 0
        dict for {branch branch_late} $branches {
            if {$branch_late > $centre + $leaf_late} continue
            lassign [[$block findInst $branch] getLocation] bx by
            set distance [expr {abs($bx - $x) + abs($by - $y)}]
            if {$best eq "" || $distance < $best_distance} { set best $branch; set best_distance $distance }
        }
        if {$best eq ""} { utl::error FLW 1083 "No branch buffer without late leaves for $name" }
        set input [$leaf findITerm A]
        set old   [$input getNet]
        $input disconnect
        $input connect [[[$block findInst $best] findITerm Y] getNet]
        incr moved
        # Buffers that now drive nothing go, up the chain
        set net $old
        while {$net ne "NULL"} {
            set loads [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
            if {[llength $loads]} break
            set driver [driver_of $net]
            if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} break
            set next [[$driver findITerm A] getNet]
            utl::info FLW 1084 "Removed [$driver getName], which drove nothing"
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $next
        }
    }
    if {$pass == 1} { set first_worst $worst; set first_centre $centre }
    incr moved_total $moved
    if {$moved == 0} break
}
set after [tcl::mathfunc::max {*}[dict values [leaf_means]]]
utl::info FLW 1082 [format "Late leaves: %d moves in %d passes over %d leaves, latest leaf %.1f ps before and %.1f ps after, mean %.1f ps at SS" \
    $moved_total [expr {min($pass, 3)}] [dict size $means] $first_worst $after $first_centre]

# ----------------------------------------------------------------------
# Free registers of the banks
# ----------------------------------------------------------------------

# The builder balances the registers behind a clock gate against the
# free ones coarsely, and the few free registers of each bank (valid,
# lane, ready and credit) ended up to 90 ps after the bank's gated ones
# in the south banks and up to 146 ps at FF in the stations, where a
# data register shifts into the valid register. Each bank's free
# registers get a branch of their own from the gate's clock input, one
# buffer for the gate, one for each buffer level below it and one for
# the longer leaf wires of the gated registers, so that they arrive with
# the gated registers.
proc bank_of {name} {
    if {[regexp {^(u_south\d\.u_[rt]x|u_station_[rt]x_[ab]\d)\.} $name -> bank]} { return $bank }
    return ""
}
proc clock_loads {net} {
    return [lmap iterm [$net getITerms] { expr {[$iterm isInputSignal] ? $iterm : [continue]} }]
}

set banks [dict create]
foreach inst [$block getInsts] {
    set bank [bank_of [$inst getName]]
    if {$bank ne "" && [string match SDFH* [[$inst getMaster] getName]]} {
        dict lappend banks $bank $inst
    }
}
set moved 0
dict for {bank flops} $banks {
    set gate [$block findInst $bank.u_beat_gate.u_icg]
    if {$gate eq "NULL"} { utl::error FLW 1065 "No clock gate in $bank" }
    set source [[$gate findITerm CLK] getNet]

    # Registers below the gate, and the buffer levels above them
    set gated  {}
    set levels 0
    set nets   [list [[$gate findITerm GCLK] getNet]]
    while {[llength $nets]} {
        set next {}
        foreach net $nets {
            foreach iterm [clock_loads $net] {
                set inst [$iterm getInst]
                if {[string match BUF* [[$inst getMaster] getName]]} {
                    # The builder's dummy loads drive nothing
                    set output [[$inst findITerm Y] getNet]
                    if {$output ne "NULL"} { lappend next $output }
                } else {
                    dict set gated [$inst getName] 1
                }
            }
        }
        if {[llength $next]} { incr levels }
        set nets $next
    }
    set free [lmap inst $flops { expr {[dict exists $gated [$inst getName]] ? [continue] : $inst} }]
    if {![llength $free]} continue

    # Branch from the gate's input, ending next to the free registers
    set x 0
    set y 0
    foreach inst $free {
        lassign [$inst getLocation] fx fy
        incr x $fx
        incr y $fy
    }
    set x [expr {$x / [llength $free]}]
    set y [expr {$y / [llength $free]}]
    set tail $source
    lassign [$gate getLocation] gate_x gate_y
    for {set level 0} {$level <= $levels + 1} {incr level} {
        set name [string map {. _} $bank]
        set at   [expr {$level == 0 ? [list $gate_x $gate_y] : [list $x $y]}]
        set inst [place_buffer clock_free_${name}_$level $::env(CTS_BUF_LIST) {*}$at]
        set net  [clock_net clock_free_${name}_net_$level]
        [$inst findITerm A] connect $tail
        [$inst findITerm Y] connect $net
        set tail $net
    }

    # Old leaves left without loads are removed, up their tree
    set old {}
    foreach inst $free {
        set iterm [$inst findITerm CLK]
        lappend old [$iterm getNet]
        $iterm disconnect
        $iterm connect $tail
        incr moved
    }
    foreach net [lsort -unique $old] {
        while {$net ne "NULL" && ![llength [clock_loads $net]]} {
            set driver ""
            foreach iterm [$net getITerms] { if {[$iterm isOutputSignal]} { set driver [$iterm getInst] } }
            if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} break
            set input [[$driver findITerm A] getNet]
            odb::dbInst_destroy $driver
            odb::dbNet_destroy $net
            set net $input
        }
    }
}
utl::info FLW 1066 "Banks: $moved free registers on branches of their own"

# ----------------------------------------------------------------------
# Bank balance
# ----------------------------------------------------------------------

# The builder takes each clock gate as a sink, not the registers behind
# it, and the repair of long clock wires adds buffers on a few branches
# only. The banks' means spread over 117 ps at FF (link_cluster_cts_3),
# and the south banks came out up to 70 ps after the mean of all
# registers, which the switch inputs' hold counts from. Every bank is
# brought to the latest group by delay buffers ahead of its gate and its
# free registers' branch. The registers outside the banks (ring, reset
# and bridge) form one more group, which hangs from the builder's own
# register tree and is delayed ahead of that tree's root.
proc group_means {} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure link_clk] name pins means
    set times {}
    dict for {pin corners} $pins {
        set bank [bank_of [sta::get_full_name $pin]]
        dict lappend times [expr {$bank eq "" ? "other" : $bank}] [expr {[dict get $corners slow] * 1e12}]
    }
    return [dict map {group values} $times { expr {[tcl::mathop::+ {*}$values] / [llength $values]} }]
}

proc delay_bank {bank count} {
    set block [ord::get_db_block]
    if {$bank eq "other"} {
        set gate [$block findInst clkbuf_regs_0_link_clk]
        if {$gate eq "NULL"} { utl::error FLW 1068 "No root clkbuf_regs_0_link_clk of the register tree" }
        set clock [$gate findITerm A]
    } else {
        set gate  [$block findInst $bank.u_beat_gate.u_icg]
        set clock [$gate findITerm CLK]
    }
    set name  [string map {. _} $bank]
    set head  [$block findInst clock_free_${name}_0]
    lassign [$gate getLocation] x y
    set tail  [$clock getNet]
    set first 1
    while {[$block findInst clock_bank_${name}_$first] ne "NULL"} { incr first }
    for {set index $first} {$index < $first + $count} {incr index} {
        set inst [place_buffer clock_bank_${name}_$index $::env(CLOCK_DELAY_BUFFER) $x $y]
        set net  [clock_net clock_bank_${name}_net_$index]
        [$inst findITerm A] connect $tail
        [$inst findITerm Y] connect $net
        set tail $net
    }
    $clock disconnect
    $clock connect $tail
    if {$head ne "NULL"} {
        set input [$head findITerm A]
        $input disconnect
        $input connect $tail
    }
}

# The buffers' own loads move the other banks a little, so a second
# pass tops up any bank still early by more than half a step.
set means  [group_means]
set target [tcl::mathfunc::max {*}[dict values $means]]
set spread [expr {$target - [tcl::mathfunc::min {*}[dict values $means]]}]
set added  0
foreach pass {1 2} {
    dict for {bank mean} $means {
        set count [expr {int(round(($target - $mean) / $::env(CLOCK_DELAY_STEP)))}]
        if {$count > 0} {
            delay_bank $bank $count
            incr added $count
        }
    }
    set means [group_means]
}
set order [lsort -real -stride 2 -index 1 $means]
utl::info FLW 1067 [format "Bank balance: %d delay buffers, group means spread %.1f ps before and %.1f ps after at SS, from %s %.1f to %s %.1f ps" \
    $added $spread [expr {[lindex $order end] - [lindex $order 1]}] {*}[lrange $order 0 1] {*}[lrange $order end-1 end]]

# ----------------------------------------------------------------------
# Trunk
# ----------------------------------------------------------------------

# The builder's trees hang from link_clk. The buffer that the resizer put
# on the port net at placement is removed, and the trees' roots are taken
# off the port, to be fed from the trunk's end.
set port_net [[$block findBTerm link_clk] getNet]
foreach iterm [$port_net getITerms] {
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] || [regexp {^(clkbuf|delaybuf)} [$inst getName]]} continue
    set name   [$inst getName]
    set output [[$inst findITerm Y] getNet]
    set loads  [lsearch -all -inline -not [$output getITerms] [$inst findITerm Y]]
    odb::dbInst_destroy $inst
    foreach load $loads { $load connect $port_net }
    odb::dbNet_destroy $output
    utl::info FLW 1070 "Removed $name from the link_clk port"
}
set tree_loads [$port_net getITerms]
foreach iterm $tree_loads { $iterm disconnect }

# Partition pins, rows and the centre of the spine
set pins {}
foreach entry $::partition_clock_pins {
    set iterm [[$block findInst [lindex $entry 0]] findITerm link_clk]
    lassign [$iterm getAvgXY] ok x y
    lappend pins [list $x $y $iterm]
}
set xs   [lmap pin $pins { lindex $pin 0 }]
set rows [lsort -integer -unique [lmap pin $pins { lindex $pin 1 }]]
if {[llength $rows] != 4} { utl::error FLW 1071 "Partition clock pins on [llength $rows] rows, 4 expected" }
set centre_x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
set centre_y [expr {([lindex $rows 0] + [lindex $rows 3]) / 2}]

# Trunk buffers at most CLOCK_TRUNK_STEP apart, the last at the centre
# of the spine. The trunk is common to the partitions and the top's
# registers, so that it adds no skew across a boundary.
set trunk_master $::env(CLOCK_TRUNK_BUFFER)
set port_x  [[[$block findBTerm link_clk] getBBox] xMin]
set port_y  [[[$block findBTerm link_clk] getBBox] yMin]
set stages  [expr {int(ceil(($centre_y - $port_y) / double([ord::microns_to_dbu $::env(CLOCK_TRUNK_STEP)])))}]

# A buffer at the port takes the outside driver's load off the first
# trunk wire (20.9 ps of port drive at SS on link_cluster_route_5)
set driving $port_net
set inst [place_buffer clock_trunk_0 $trunk_master $port_x [expr {$port_y + [ord::microns_to_dbu 2.0]}]]
set net  [trunk_net clock_trunk_net_0]
[$inst findITerm A] connect $driving
[$inst findITerm Y] connect $net
set driving $net
for {set stage 1} {$stage <= $stages} {incr stage} {
    set y    [expr {$port_y + ($centre_y - $port_y) * $stage / $stages}]
    set x    [expr {$port_x + ($centre_x - $port_x) * $stage / $stages}]
    set inst [place_buffer clock_trunk_$stage $trunk_master $x $y]
    set net  [trunk_net clock_trunk_net_$stage]
    [$inst findITerm A] connect $driving
    [$inst findITerm Y] connect $net
    set driving $net
}
set split_net $driving

# The register trees' roots stand below the centre, so one buffer at the
# centre drives them
set inst [place_buffer clock_register_root $trunk_master $centre_x $centre_y]
set net  [trunk_net clock_register_root_net]
[$inst findITerm A] connect $split_net
[$inst findITerm Y] connect $net
foreach iterm $tree_loads { $iterm connect $net }
set root_loads [list [$inst findITerm A]]

# ----------------------------------------------------------------------
# Partition branch
# ----------------------------------------------------------------------

# From the centre the branch splits to a buffer between rows 0 and 1 and
# one between rows 2 and 3. Each feeds the buffers of its two rows, and
# each row buffer the left and right partitions of its row, so every
# partition pin is the same distance from the centre.
set branch_loads {}
foreach half {0 1} {
    set low  [lindex $rows [expr {2 * $half}]]
    set high [lindex $rows [expr {2 * $half + 1}]]
    set inst [place_buffer clock_partition_half_$half $trunk_master $centre_x [expr {($low + $high) / 2}]]
    set half_net [trunk_net clock_partition_half_net_$half]
    [$inst findITerm A] connect $split_net
    lappend branch_loads [$inst findITerm A]
    [$inst findITerm Y] connect $half_net
    foreach row [list $low $high] {
        set number [lsearch $rows $row]
        set inst [place_buffer clock_partition_row_$number $trunk_master $centre_x $row]
        set row_net [trunk_net clock_partition_row_net_$number]
        [$inst findITerm A] connect $half_net
        [$inst findITerm Y] connect $row_net
        # Each partition pin gets a buffer of its own beside it, 2 um
        # into the spine, so that the row's long wires end at a gate
        # and the pin sees a short wire from a strong driver
        foreach pin $pins {
            lassign $pin pin_x pin_y iterm
            if {$pin_y != $row} continue
            set side  [expr {$pin_x < $centre_x ? 1 : -1}]
            set name  [[$iterm getInst] getName]
            set inst  [place_buffer clock_partition_pin_$name $trunk_master \
                [expr {$pin_x + $side * [ord::microns_to_dbu 2.0]}] $pin_y]
            set pin_net [trunk_net clock_partition_pin_net_$name]
            [$inst findITerm A] connect $row_net
            [$inst findITerm Y] connect $pin_net
            $iterm connect $pin_net
        }
    }
}
utl::info FLW 1072 [format "Trunk of a port buffer and %d buffers to (%.1f, %.1f) um, then 2 half, 4 row and 8 pin buffers to the partitions" \
    $stages [ord::dbu_to_microns $centre_x] [ord::dbu_to_microns $centre_y]]

# ----------------------------------------------------------------------
# Delay at the centre
# ----------------------------------------------------------------------

# Each partition's registers sit its own insertion delay behind its clock
# pin, which the view's clock-tree-path arc gives. The top's registers
# must be as late. The side that is early gets a chain of delay buffers
# at the centre.
proc insertion {corner} {
    set name [lsearch -inline [split $::env([string toupper $corner]_LIB_FILES)] *link_port_*.lib]
    set file [open $name]
    set text [read $file]
    close $file
    if {![regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value]} {
        utl::error FLW 1073 "No clock-tree-path arc in $name"
    }
    return $value
}

proc arrivals {} {
    estimate_parasitics -placement
    lassign [::clock_arrival::measure link_clk] name registers means
    set result [dict create]
    foreach corner {slow fast} {
        set partitions {}
        foreach entry $::partition_clock_pins {
            set pin [get_pins [lindex $entry 0]/link_clk]
            set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
            lappend partitions [expr {[dict get $times link_clk $corner] * 1e12}]
        }
        dict set result $corner registers [expr {[dict get $means $corner] * 1e12}]
        dict set result $corner partitions $partitions
    }
    return $result
}

# Partition registers less top registers, ps
proc offset {result corner} {
    set partitions [dict get $result $corner partitions]
    set mean [expr {[tcl::mathop::+ {*}$partitions] / [llength $partitions]}]
    return [expr {$mean + [insertion $corner] - [dict get $result $corner registers]}]
}

# Chain of a given length ahead of the given loads, built afresh
proc delay_chain {loads length} {
    upvar split_net split_net centre_x centre_x centre_y centre_y root_loads root_loads branch_loads branch_loads
    set block [ord::get_db_block]
    foreach iterm [concat $root_loads $branch_loads] { $iterm disconnect }
    for {set index 1} {[set inst [$block findInst clock_delay_$index]] ne "NULL"} {incr index} {
        set net [[$inst findITerm Y] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
    }
    # The chain's last buffer is the trunk's, since a delay buffer drove
    # the register roots or the branch slowly and with a long slew
    set tail $split_net
    for {set index 1} {$index <= $length} {incr index} {
        set master [expr {$index == $length ? $::env(CLOCK_TRUNK_BUFFER) : $::env(CLOCK_DELAY_BUFFER)}]
        set inst [place_buffer clock_delay_$index $master $centre_x $centre_y]
        set net  [clock_net clock_delay_net_$index]
        [$inst findITerm A] connect $tail
        [$inst findITerm Y] connect $net
        set tail $net
    }
    foreach iterm [concat $root_loads $branch_loads] {
        $iterm connect [expr {$iterm in $loads ? $tail : $split_net}]
    }
    return [arrivals]
}

utl::info FLW 1074 [format "Partition insertion from the views: %.1f ps SS, %.1f ps FF" \
    [insertion slow] [insertion fast]]
set result [delay_chain {} 0]
set needed [offset $result slow]
utl::info FLW 1075 [format "Without delay: registers %.1f ps, partition pins %s ps at SS, partitions late by %.1f ps" \
    [dict get $result slow registers] [lmap time [dict get $result slow partitions] { format %.1f $time }] $needed]

# One buffer gives the step, and the length follows from it. Then the
# length is moved one buffer at a time while that brings the arrivals
# closer.
set length 0
set stage_delay 0.0
set delayed [expr {$needed > 0 ? "registers" : "partitions"}]
set loads   [expr {$needed > 0 ? $root_loads : $branch_loads}]
set sign    [expr {$needed > 0 ? 1 : -1}]
# The first buffer is the trunk's, so the step of a delay buffer is
# read between chains of one and two
set result  [delay_chain $loads 1]
set first   [offset $result slow]
set result  [delay_chain $loads 2]
set stage_delay [expr {max(1.0, abs($first - [offset $result slow]))}]
set length  [expr {max(1, 1 + int(round(abs($first) / $stage_delay)))}]
set result  [delay_chain $loads $length]
set needed  [offset $result slow]
while {$length > 0} {
    set next  [expr {$sign * $needed > 0 ? $length + 1 : $length - 1}]
    set trial [delay_chain $loads $next]
    if {abs([offset $trial slow]) >= abs($needed)} {
        set result [delay_chain $loads $length]
        break
    }
    set length $next
    set result $trial
    set needed [offset $result slow]
}
foreach corner {slow fast} {
    utl::info FLW 1076 [format "%s: registers %.1f ps, partition pins %s ps, partition registers later by %.1f ps" \
        $corner [dict get $result $corner registers] \
        [lmap time [dict get $result $corner partitions] { format %.1f $time }] \
        [offset $result $corner]]
}
utl::info FLW 1077 [format "Delay ahead of the %s: %d %s, %.1f ps a buffer at SS" \
    $delayed $length $::env(CLOCK_DELAY_BUFFER) $stage_delay]

# ----------------------------------------------------------------------
# Ring clock in shift
# ----------------------------------------------------------------------

# In shift both clock ports carry scan_clk, and the bridge's ring_clk
# registers shift into link_clk registers and drive ring_out_*. Their
# own tree is about 120 ps long against about 870 ps on link_clk, so
# shift hold missed by 704 ps at SS (link_cluster_signoff_1). A chain of
# delay buffers at the ring_clk port brings them to the bridge's link_clk
# registers, the only registers that they exchange data with. In func
# the clocks are asynchronous and the ring ports have 2.5 ns, so the
# longer tree costs nothing there.
#
# The chain's cells scale from SS to FF by about 0.50 and the link_clk
# tree, whose wires are long, by about 0.59, so one length cannot meet
# both corners. With the SLVT tree the link_clk registers scale by 0.70,
# and a chain of RVT BUFx4 left gaps of -81.9 ps at SS and +79.5 ps at
# FF; SLVT cells scale by about 0.60. link_cluster_grt_9 matched the mean of all link_clk
# registers at SS: at FF the ring registers then came 42 ps early, the
# bridge's link_clk registers sat 55 ps (SS) and 97 ps (FF) after them,
# and shift hold missed by 139 ps at FF on the bridge's crossings. The
# length is now chosen so that the larger of the two corners' gaps to
# the bridge's own link_clk registers is least.
proc ring_means {} {
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set all [::clock_arrival::latencies [::clock_arrival::macros]]
    set result {}
    foreach {clock filter} {ring_clk * link_clk u_ring_bridge.*} {
        foreach corner {slow fast} {
            set values {}
            dict for {pin corners} [dict get $all $clock] {
                if {![string match $filter [sta::get_full_name $pin]]} continue
                lappend values [dict get $corners $corner]
            }
            if {![llength $values]} { utl::error FLW 1085 "No $clock registers matching $filter" }
            dict set result $clock $corner [expr {[tcl::mathop::+ {*}$values] / [llength $values] * 1e12}]
        }
    }
    return $result
}
proc ring_gaps {means} {
    return [list [expr {[dict get $means link_clk slow] - [dict get $means ring_clk slow]}] \
                 [expr {[dict get $means link_clk fast] - [dict get $means ring_clk fast]}]]
}

set ring_port  [[$block findBTerm ring_clk] getNet]
set ring_loads [$ring_port getITerms]
set ring_x     [[[$block findBTerm ring_clk] getBBox] xMin]
set ring_y     [expr {[[[$block findBTerm ring_clk] getBBox] yMax] + [ord::microns_to_dbu 2.0]}]
set tail       $ring_port
set ring_count 0
proc add_ring_delay {count} {
    upvar ring_loads ring_loads tail tail ring_count ring_count ring_x ring_x ring_y ring_y
    foreach iterm $ring_loads { $iterm disconnect }
    for {set index [expr {$ring_count + 1}]} {$index <= $ring_count + $count} {incr index} {
        set inst [place_buffer clock_ring_delay_$index $::env(CLOCK_RING_BUFFER) $ring_x $ring_y]
        set net  [clock_net clock_ring_delay_net_$index]
        [$inst findITerm A] connect $tail
        [$inst findITerm Y] connect $net
        set tail $net
    }
    foreach iterm $ring_loads { $iterm connect $tail }
    incr ring_count $count
}

# A first length that stays short of the SS gap, then each corner's
# delay a buffer from what it gave, then the rest
lassign [ring_gaps [ring_means]] gap_slow gap_fast
set first [expr {max(1, int(0.8 * $gap_slow / $::env(CLOCK_DELAY_STEP)))}]
add_ring_delay $first
lassign [ring_gaps [ring_means]] after_slow after_fast
set step_slow [expr {($gap_slow - $after_slow) / $first}]
set step_fast [expr {($gap_fast - $after_fast) / $first}]
set best $first
set best_gap inf
for {set total $first} {$total <= 3 * $first} {incr total} {
    set more [expr {$total - $first}]
    set worst [expr {max(abs($after_slow - $more * $step_slow), abs($after_fast - $more * $step_fast))}]
    if {$worst < $best_gap} { set best $total; set best_gap $worst }
}
add_ring_delay [expr {$best - $first}]
lassign [ring_gaps [ring_means]] left_slow left_fast
utl::info FLW 1079 [format "Ring clock: %d delay buffers (%.1f ps SS, %.1f ps FF each) for gaps to the bridge's link_clk registers of %.1f ps SS and %.1f ps FF; %.1f and %.1f ps left" \
    $ring_count $step_slow $step_fast $gap_slow $gap_fast $left_slow $left_fast]

# ----------------------------------------------------------------------
# Port budgets from the built tree
# ----------------------------------------------------------------------

# The flow SDC leaves scan_en and test_mode free, so that shift paths get
# hold repair. The placed SDC held both at 0.
unset_case_analysis [get_ports {scan_en test_mode}]
read_sdc $::env(FLOW_SDC_FILE)

# scan_en and test_mode are constant in func, and the shift constraints
# hold both at 1 by case analysis, so no mode times their transition.
# The flow times them on link_clk with no outside delay, where the scan
# enable of 13,000 flops across the spine cannot settle in one link
# cycle. Their setup is therefore cut, and their hold is still repaired
# here.
set_false_path -setup -from [get_ports {scan_en test_mode}]

estimate_parasitics -placement

# ----------------------------------------------------------------------
# Setup and hold
# ----------------------------------------------------------------------

# A line pin faces its partition pin across the strip outside the core,
# which has no rows. A hold cell on such a net stood in the nearest
# channel and pulled the wire over the partition, where the top has no
# free horizontal layer. The nets are kept as they are, since hold at a
# partition pin is the partition's own budget.
set_dont_touch [get_nets line*]

# The switch inputs need hold delay. Their minimum delay of 0 counts
# from the registers' mean arrival, which the timer reaches through a
# reference pin without crossing credit for the common clock path, so
# 5% of the whole insertion on both sides is lost. The platform's two
# smaller delay cells are freed for the hold repair, since plain buffers
# would need several times as many cells. HB4xp67 stays barred: two of
# them took 370 ps at SS and broke the same inputs' setup. A hold
# repair on the global route's parasitics took about 2 s a cell
# (link_cluster_grt_4), so it stays on the placement estimate here, and
# the routed layout gets the last repair.
unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]
repair_timing_helper -max_buffer_percent 40
set_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_R */HB2xp67_ASAP7_75t_R}]

# The banks stand in exclusive fences, so a hold cell outside its bank's
# group was legalized into the 2 um channels beside the fence. There
# 9,533 of them crowded the spine's south corners, and their wires gave
# each about 150 ps at SS against 45 ps unloaded (link_cluster_route_3).
# Each hold cell joins the group of the register that its chain ends at,
# and the fences' density of 0.45 leaves the room.
set joined 0
foreach inst [$block getInsts] {
    if {![string match hold* [$inst getName]] || [$inst getGroup] ne "NULL"} continue
    set cell $inst
    set load ""
    for {set step 0} {$step < 16} {incr step} {
        set net [[$cell findITerm Y] getNet]
        set load ""
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} { set load [$iterm getInst]; break }
        }
        if {$load eq "" || ![string match hold* [$load getName]]} break
        set cell $load
    }
    if {$load eq "" || [$load getGroup] eq "NULL"} continue
    [$load getGroup] addInst $inst
    incr joined
}
utl::info FLW 1081 "$joined hold cells joined the fence of the register they feed"

# The flow clears DETAIL_PLACEMENT_ARGS at this stage, so the reach
# comes under a name of its own
detailed_placement -max_displacement $::env(LEGALIZE_REACH)
optimize_mirroring
global_connect
utl::info FLW 1078 "Placement violations after repair [check_placement -verbose]."

estimate_parasitics -placement
report_tns
report_wns
report_worst_slack -min
