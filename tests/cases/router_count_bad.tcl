# ======================================================================
# router_count_bad.tcl    Router reports for the router-count guard
# ======================================================================

# Bad inputs for flow/scripts/router_count.tcl. An empty report (a clean
# route) runs first and must pass; then a report with three markers
# (router_report_bad.rpt) must stop with FLW-1189, and a missing report
# with FLW-1190. Each result is printed on a line of its own.
#   openroad -exit -no_init -no_splash tests/cases/router_count_bad.tcl

set here [file dirname [info script]]
source [file join $here .. .. flow scripts router_count.tcl]
set scratch [file join $::env(GUARD_DIR) router_count]
file mkdir $scratch

# ----------------------------------------------------------------------
# Control: an empty report passes
# ----------------------------------------------------------------------

set empty [file join $scratch empty.rpt]
close [open $empty w]
if {[catch {::require_clean_route $empty "control"} err]} {
    puts "FAIL  control: the empty report stopped the guard: $err"
    exit 1
}
puts "control: the empty report passed"

# ----------------------------------------------------------------------
# Bad inputs
# ----------------------------------------------------------------------

set bad [file join $here router_report_bad.rpt]
if {![catch {::require_clean_route $bad "bad report"} err]} {
    puts "FAIL  bad report: three markers passed the guard"
    exit 1
}
puts "bad report: $err"

set missing [file join $scratch missing.rpt]
file delete $missing
if {![catch {::require_clean_route $missing "missing report"} err]} {
    puts "FAIL  missing report: passed the guard"
    exit 1
}
puts "missing report: $err"
