# ======================================================================
# clock_report.tcl    Clock tree and slack of a built stage
# ======================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set ::clock_tree_built 1

# Extracted wires where the stage has them, else placed estimates with
# clock wires on M5 as the tree was built
set spef $::env(RESULTS_DIR)/[file rootname $::env(STAGE_DB)].spef
if {[file exists $spef]} {
    foreach corner $::env(CORNERS) { read_spef -corner $corner $spef }
    set wires "extracted"
} else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    set wires "placement estimate"
}
read_sdc $::env(FUNC_SDC_FILE)

set stem   $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DB)]
set period [get_property [get_clocks link_clk] period]

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_slow [worst_slack -corner slow -min]
set hold_fast [worst_slack -corner fast -min]
report_checks -path_delay max -corner slow -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.setup_paths.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -fields {slew cap fanout} -digits 1 > $stem.hold_paths.rpt
report_checks -path_delay min -corner slow -group_path_count 5 -digits 1 > $stem.hold_slow_paths.rpt

# ----------------------------------------------------------------------
# Clock arrival at the registers
# ----------------------------------------------------------------------

# Latency of each register's clock pin at each corner, midway between
# early and late, as the port budgets count it
set latencies [dict get [::clock_arrival::latencies [::clock_arrival::macros]] link_clk]

# Registers on port paths: every register behind an input, and the
# start of the ten worst paths into each output. get_fanin crashes on
# this netlist, so outputs are traced by their paths.
set port_registers {}
proc mark_register {inst} {
    upvar port_registers port_registers
    set clock_pin [get_pins -quiet [get_full_name $inst]/CLK]
    if {[llength $clock_pin]} { dict set port_registers [get_full_name $clock_pin] 1 }
}
foreach port [get_ports -quiet *] {
    if {[get_full_name $port] in {link_clk scan_en test_mode}} continue
    if {[get_property $port direction] eq "input"} {
        foreach inst [get_fanout -from $port -endpoints_only -flat -only_cells] { mark_register $inst }
    }
}
foreach path [find_timing_paths -to [all_outputs] -path_delay max -corner slow \
        -group_path_count 100000 -endpoint_path_count 10 -unique_paths_to_endpoint] {
    set start [get_property $path startpoint]
    if {[get_property $start is_port]} continue
    mark_register [get_cells -of_objects $start]
}

set lines {}
foreach corner $::env(CORNERS) {
    set all {}
    set ports {}
    dict for {pin corners} $latencies {
        if {![dict exists $corners $corner]} continue
        set time [expr {[dict get $corners $corner] * 1e12}]
        lappend all $time
        if {[dict exists $port_registers [get_full_name $pin]]} { lappend ports $time }
    }
    set mean   [expr {[tcl::mathop::+ {*}$all] / [llength $all]}]
    set low    [tcl::mathfunc::min {*}$all]
    set high   [tcl::mathfunc::max {*}$all]
    set spread [expr {max([tcl::mathfunc::max {*}$ports] - $mean, $mean - [tcl::mathfunc::min {*}$ports])}]
    set late   0
    foreach time $ports { if {abs($time - $mean) > 0.05 * $period} { incr late } }
    lappend lines \
        "insertion mean $corner (ps)"       [format %.1f $mean] \
        "insertion min/max $corner (ps)"    [format "%.1f / %.1f" $low $high] \
        "skew $corner (ps)"                 [format %.1f [expr {$high - $low}]] \
        "port registers $corner"            [llength $ports] \
        "port spread $corner (ps)"          [format "%.1f (limit %.1f)" $spread [expr {0.05 * $period}]] \
        "port registers off $corner"        $late
}

# ----------------------------------------------------------------------
# Summary
# ----------------------------------------------------------------------

set block [ord::get_db_block]
set buffers 0
set cells   0
set area    0.0
set dbu     [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[string match clkbuf* [$inst getName]] || [string match clkload* [$inst getName]]} { incr buffers }
}

set summary [open $stem.clock.rpt w]
foreach {label value} [concat [list \
    "wires"                  $wires \
    "setup WNS slow (ps)"    [format %.1f $setup_wns] \
    "setup TNS slow (ps)"    [format %.1f $setup_tns] \
    "hold WNS slow (ps)"     [format %.1f $hold_slow] \
    "hold WNS fast (ps)"     [format %.1f $hold_fast] \
    "cells"                  $cells \
    "cell area (um2)"        [format %.1f $area] \
    "clock tree cells"       $buffers \
    "registers"              [dict size $latencies]] $lines] {
    puts $summary [format "%-32s %s" $label $value]
}
close $summary
puts [exec cat $stem.clock.rpt]
