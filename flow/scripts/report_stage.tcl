# ======================================================================
# report_stage.tcl    Slack, Vt mix and area of a stage database
# ======================================================================

source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(RESULTS_DIR)/$::env(STAGE_DB)
read_sdc $::env(FUNC_SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set stem   $::env(REPORTS_DIR)/[file rootname $::env(STAGE_DB)]
set block  [ord::get_db_block]
set dbu    [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Slack
# ----------------------------------------------------------------------

set setup_wns [worst_slack -corner slow -max]
set setup_tns [total_negative_slack -corner slow -max]
set hold_slow [worst_slack -corner slow -min]
set hold_fast [worst_slack -corner fast -min]

report_checks -path_delay max -corner slow -group_path_count 5 \
    -fields {slew cap fanout} -digits 1 > $stem.setup_paths.rpt
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 \
    -format end -digits 1 > $stem.setup_endpoints.rpt
report_checks -path_delay min -corner fast -group_path_count 5 -digits 1 > $stem.hold_paths.rpt

# ----------------------------------------------------------------------
# Cells and area
# ----------------------------------------------------------------------

set cells   0
set slvt    0
set flops   0
set area    0.0
set macro   0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set size [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro [expr {$macro + $size}]
        continue
    }
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    set area [expr {$area + $size}]
    if {[string match *_SL [$master getName]]} { incr slvt }
    if {[string match SDFH* [$master getName]]} { incr flops }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]

set summary [open $stem.summary.rpt w]
foreach {label value} [list \
    "setup WNS slow (ps)"      [format %.1f $setup_wns] \
    "setup TNS slow (ps)"      [format %.1f $setup_tns] \
    "hold WNS slow (ps)"       [format %.1f $hold_slow] \
    "hold WNS fast (ps)"       [format %.1f $hold_fast] \
    "cells"                    $cells \
    "scan flops"               $flops \
    "SLVT cells (%)"           [format %.1f [expr {100.0 * $slvt / $cells}]] \
    "cell area (um2)"          [format %.1f $area] \
    "macro area (um2)"         [format %.1f $macro] \
    "core (um)"                [format "%.3f x %.3f" [expr {double([$core dx]) / $dbu}] [expr {double([$core dy]) / $dbu}]] \
    "utilization (%)"          [format %.1f [expr {100 * ($area + $macro) / $core_area}]]] {
    puts $summary [format "%-24s %s" $label $value]
}
close $summary
puts [exec cat $stem.summary.rpt]
