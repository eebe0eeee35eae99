# ======================================================================
# clock_report.tcl    Top clock tree, boundary skew and slack
# ======================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# Extracted wires where the stage has them, global routes after global
# routing, else placed estimates with clock wires on M5 as the tree was
# built
set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].spef
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
    set wires "extracted"
} elseif {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set wires "global routes"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "placement estimate"
}
read_sdc $::env(FUNC_SDC_FILE)

set stem   $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DB)]
set period [get_property [get_clocks link_clk] period]
set lines  {}

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_slow [worst_slack -corner slow -min]
set hold_fast [worst_slack -corner fast -min]
set hold_tns  [total_negative_slack -corner fast -min]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.hold_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $stem.hold_slow_paths.rpt

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Latency of each register's clock pin at each corner, midway between
# early and late, as the port budgets count it
set macros    [::clock_arrival::macros]
set latencies [::clock_arrival::latencies $macros]

# Partition insertion from each corner's view
proc insertion {corner} {
    set name [lsearch -inline [split $::env([string toupper $corner]_LIB_FILES)] *link_port_*.lib]
    set file [open $name]
    set text [read $file]
    close $file
    regexp {timing_type : max_clock_tree_path;\s*cell_rise\(scalar\) \{\s*values\("([-0-9.]+)"\)} $text -> value
    return $value
}

# Registers of a partition: its clock pin's arrival plus its insertion
set partitions [lsort [lmap cell [get_cells -quiet -filter "ref_name == link_port" u_port*] { get_full_name $cell }]]
foreach corner $::env(CORNERS) {
    set inserted [insertion $corner]
    foreach name $partitions {
        set pin [get_pins $name/link_clk]
        set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise]
        dict set partition_arrival $corner $name [expr {[dict get $times link_clk $corner] * 1e12 + $inserted}]
        dict set partition_pin $corner $name [expr {[dict get $times link_clk $corner] * 1e12}]
    }
}

proc register_time {pin corner} {
    upvar latencies latencies
    foreach clock [dict keys $latencies] {
        if {[dict exists $latencies $clock $pin $corner]} {
            return [expr {[dict get $latencies $clock $pin $corner] * 1e12}]
        }
    }
    return ""
}

# ----------------------------------------------------------------------
# Insertion and skew of the top's registers
# ----------------------------------------------------------------------

foreach clock {link_clk ring_clk} {
    if {![dict exists $latencies $clock]} continue
    foreach corner $::env(CORNERS) {
        set all {}
        dict for {pin corners} [dict get $latencies $clock] {
            if {[dict exists $corners $corner]} { lappend all [expr {[dict get $corners $corner] * 1e12}] }
        }
        set mean [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
        dict set means $clock $corner $mean
        set low  [tcl::mathfunc::min {*}$all]
        set high [tcl::mathfunc::max {*}$all]
        lappend lines \
            "$clock registers $corner"              [llength $all] \
            "$clock insertion mean $corner (ps)"    [format %.1f $mean] \
            "$clock insertion min/max $corner (ps)" [format "%.1f / %.1f" $low $high] \
            "$clock skew $corner (ps)"              [format %.1f [expr {$high - $low}]]
    }
}
foreach corner $::env(CORNERS) {
    set pins [lmap name $partitions { dict get $partition_pin $corner $name }]
    set regs [lmap name $partitions { dict get $partition_arrival $corner $name }]
    set mean [expr {[tcl::mathop::+ {*}$regs] / [llength $regs]}]
    lappend lines \
        "partition pins min/max $corner (ps)"      [format "%.1f / %.1f" [tcl::mathfunc::min {*}$pins] [tcl::mathfunc::max {*}$pins]] \
        "partition insertion $corner (ps)"         [format %.1f [insertion $corner]] \
        "partition registers mean $corner (ps)"    [format %.1f $mean] \
        "partitions less top mean $corner (ps)"    [format %.1f [expr {$mean - [dict get $means link_clk $corner]}]]
}

# ----------------------------------------------------------------------
# Port registers of the top
# ----------------------------------------------------------------------

# Every register behind an input, and the start of the ten worst paths
# into each output
set port_registers {}
foreach port [get_ports -quiet *] {
    if {[get_full_name $port] in {link_clk ring_clk scan_en test_mode}} continue
    if {[get_property $port direction] eq "input"} {
        foreach inst [get_fanout -from $port -endpoints_only -flat -only_cells] {
            if {[get_full_name $inst] in $partitions} continue
            set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
            if {[llength $clock_pin]} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
        }
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
        -group_path_count 100000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    set clock_pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
    if {[llength $clock_pin]} { dict set port_registers [get_full_name $clock_pin] $clock_pin }
}
foreach corner $::env(CORNERS) {
    set offsets {}
    set late 0
    dict for {name pin} $port_registers {
        set time [register_time $pin $corner]
        if {$time eq ""} continue
        set clock [expr {[dict exists $latencies link_clk $pin] ? "link_clk" : "ring_clk"}]
        set offset [expr {$time - [dict get $means $clock $corner]}]
        lappend offsets $offset
        if {abs($offset) > 0.05 * $period} { incr late }
    }
    lappend lines \
        "port registers $corner"               [llength $offsets] \
        "port registers off mean $corner (ps)" [format "%.1f / %.1f (limit %.1f)" \
            [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets] [expr {0.05 * $period}]] \
        "port registers beyond limit $corner"  $late
}

# ----------------------------------------------------------------------
# Skew across each partition boundary
# ----------------------------------------------------------------------

# Into a partition: its registers' arrival less that of the top register
# that launches. Out of it: the capturing top register's arrival less the
# partition's. Positive values favour setup and cost hold. The reset
# pipeline's last stage, which the ECO hangs on clock_early_reset_net to
# launch about 180 ps early on purpose (useful skew for port_rst_n), is
# left out of the boundary skew and reported on a line of its own.
set table [open $stem.boundary.rpt w]
puts $table [format "%-9s %-6s %9s %9s %9s %9s %6s %6s" partition corner \
    "in min" "in max" "out min" "out max" "in" "out"]
set worst 0.0
set early_launchers {}
set early_offsets {}
foreach name $partitions {
    set launchers {}
    foreach path [find_timing_paths -to [get_pins $name/*] -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1] {
        set start [get_property $path startpoint]
        if {[get_property $start is_port]} continue
        set pin [get_pins -quiet [get_full_name [get_cells -of_objects $start]]/CLK]
        if {![llength $pin] || [register_time $pin slow] eq ""} continue
        set clock_net [get_nets -quiet -of_objects $pin]
        if {[llength $clock_net] && [get_full_name $clock_net] eq "clock_early_reset_net"} {
            if {[get_full_name $pin] ni $early_launchers} { lappend early_launchers [get_full_name $pin] }
            lappend early_offsets $name $pin
            continue
        }
        lappend launchers $pin
    }
    set capturers {}
    foreach path [find_timing_paths -from [get_pins $name/link_clk] -path_delay max -corner slow \
            -group_path_count 100000 -endpoint_path_count 1] {
        set end [get_property $path endpoint]
        if {[get_property $end is_port]} continue
        set cell [get_cells -of_objects $end]
        if {[get_full_name $cell] in $partitions} continue
        set pin [get_pins -quiet [get_full_name $cell]/CLK]
        if {[llength $pin] && [register_time $pin slow] ne ""} { lappend capturers $pin }
    }
    foreach corner $::env(CORNERS) {
        set own [dict get $partition_arrival $corner $name]
        set in  [lmap pin $launchers { expr {$own - [register_time $pin $corner]} }]
        set out [lmap pin $capturers { expr {[register_time $pin $corner] - $own} }]
        if {![llength $in] || ![llength $out]} {
            utl::error FLW 1090 "$name: [llength $in] launching and [llength $out] capturing top registers"
        }
        set values [list [tcl::mathfunc::min {*}$in] [tcl::mathfunc::max {*}$in] \
            [tcl::mathfunc::min {*}$out] [tcl::mathfunc::max {*}$out]]
        foreach value $values { set worst [expr {max($worst, abs($value))}] }
        puts $table [format "%-9s %-6s %9.1f %9.1f %9.1f %9.1f %6d %6d" $name $corner {*}$values \
            [llength $in] [llength $out]]
    }
}
set early_worst ""
foreach {name pin} $early_offsets {
    foreach corner $::env(CORNERS) {
        set value [expr {[dict get $partition_arrival $corner $name] - [register_time $pin $corner]}]
        puts $table [format "%-9s %-6s %9.1f  from the early reset stage %s" $name $corner $value [get_full_name $pin]]
        if {$early_worst eq "" || $value > $early_worst} { set early_worst $value }
    }
}
close $table
lappend lines "boundary skew, largest (ps)" [format "%.1f (target 30; early reset stage left out)" $worst]
if {$early_worst ne ""} {
    lappend lines "early reset stage into partitions, largest (ps)" \
        [format "%.1f (%s, launches early on purpose)" $early_worst [join $early_launchers]]
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set cells  0
set clock_cells 0
set area   0.0
set dbu    [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[regexp {^(clkbuf|clkload|delaybuf|clock_)} [$inst getName]]} { incr clock_cells }
}

set summary [open $stem.clock.rpt w]
foreach {label value} [concat [list \
    "wires"                  $wires \
    "setup WNS slow (ps)"    [format %.1f $setup_wns] \
    "setup TNS slow (ps)"    [format %.1f $setup_tns] \
    "hold WNS slow (ps)"     [format %.1f $hold_slow] \
    "hold WNS fast (ps)"     [format %.1f $hold_fast] \
    "hold TNS fast (ps)"     [format %.1f $hold_tns] \
    "cells"                  $cells \
    "cell area (um2)"        [format %.1f $area] \
    "clock tree cells"       $clock_cells] $lines] {
    puts $summary [format "%-40s %s" $label $value]
}
close $summary
puts [exec cat $stem.clock.rpt]
puts [exec cat $stem.boundary.rpt]
