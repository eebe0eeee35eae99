# ======================================================================
# report_timing.tcl    Placed top at SS, paths by bus stage
# ======================================================================

# Only the slow corner is loaded, so every figure here is SS.
source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib $::env(SLOW_LIB_FILES) {
    read_liberty $lib
}
read_db $::env(RESULTS_DIR)/3_place.odb
read_sdc $::env(RESULTS_DIR)/3_place.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

set report $::env(REPORTS_DIR)/3_timing_ss.rpt
set file [open $report w]
puts $file "link_cluster placed, SS corner, placement parasitics, ideal clocks\n"
puts $file "wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"
puts $file "tns [format %.1f [sta::time_sta_ui [sta::total_negative_slack_cmd max]]] ps"
puts $file "hold wns [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"
close $file

# ----------------------------------------------------------------------
# Stages
# ----------------------------------------------------------------------

set south      [get_cells u_south*]
set station_a  [get_cells u_station_*_a*]
set station_b  [get_cells u_station_*_b*]
set partitions [get_cells u_port*]
set bridge     [get_cells u_ring_bridge*]
set spine_ring [get_cells spine_ring*]
set reset      [get_cells u_reset_pipeline*]

set stages [list \
    "switch inputs to south"   [list -from [all_inputs] -to $south] \
    "south to station A"       [list -from $south -to $station_a] \
    "station A to station B"   [list -from $station_a -to $station_b] \
    "station B to partitions"  [list -from $station_b -to $partitions] \
    "partitions to station B"  [list -from $partitions -to $station_b] \
    "station B to station A"   [list -from $station_b -to $station_a] \
    "station A to south"       [list -from $station_a -to $south] \
    "south to switch outputs"  [list -from $south -to [all_outputs]] \
    "line inputs to partitions" [list -from [all_inputs] -to $partitions] \
    "partitions to line outputs" [list -from $partitions -to [all_outputs]] \
    "partitions to partitions" [list -from $partitions -to $partitions] \
    "reset pipeline"           [list -from $reset] \
    "ring into partitions"     [list -from [concat $bridge $spine_ring] -to $partitions] \
    "ring bridge"              [list -to $bridge]]

set file [open $report a]
puts $file "\nWorst setup slack by stage (ps)\n"
foreach {stage arguments} $stages {
    # One path a group comes back, and the worst of them is taken
    set slacks [lmap path [find_timing_paths {*}$arguments -path_delay max -group_path_count 1] {
        sta::time_sta_ui [$path slack]
    }]
    if {[llength $slacks]} {
        puts $file [format "  %-28s %8.1f" $stage [tcl::mathfunc::min {*}$slacks]]
    } else {
        puts $file [format "  %-28s %8s" $stage "none"]
    }
}
close $file

# ----------------------------------------------------------------------
# Worst paths
# ----------------------------------------------------------------------

report_checks -path_delay max -group_path_count 20 -format end >> $report
report_checks -path_delay max -group_path_count 3 -fields {capacitance slew fanout} \
    -digits 1 >> $report

# Worst path of each stage
set stage_report $::env(REPORTS_DIR)/3_timing_stages.rpt
file delete $stage_report
foreach {stage arguments} $stages {
    set file [open $stage_report a]
    puts $file "\n==== $stage\n"
    close $file
    report_checks {*}$arguments -path_delay max -fields {capacitance slew fanout} \
        -digits 1 >> $stage_report
}
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
puts [exec cat $report]
