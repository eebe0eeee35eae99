# ======================================================================
# router_count.tcl    A detailed route's own count of violations
# ======================================================================

# detailed_route returns normally whatever count it ends with. The top's
# routed ECO (link_cluster_route_6, section 5) ended at 11,873 markers
# after seventeen iterations, and its stage passed. A stage that sources
# this file calls ::require_clean_route with the router's report, which
# must exist and hold no violation; else the stage stops with FLW-1189.

proc ::router_violations {report} {
    if {![file exists $report]} {
        utl::error FLW 1190 "No router report at $report, so the route's count is unknown"
    }
    set file [open $report]
    set count 0
    foreach line [split [read $file] \n] {
        if {[string match "violation type:*" [string trim $line]]} { incr count }
    }
    close $file
    return $count
}

proc ::require_clean_route {report label} {
    set count [::router_violations $report]
    if {$count > 0} {
        utl::error FLW 1189 "$label: the detailed route ended with $count violations ($report)"
    }
    utl::info FLW 1191 "$label: the detailed route ended with 0 violations"
}
