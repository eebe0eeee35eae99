# ======================================================================
# abstract.tcl    LEF and one-corner Liberty view of link_port
# ======================================================================

# One session writes one corner. With several corners loaded, every view
# gets the slow clock-to-output, which hides hold at the top.
set corner $::env(VIEW_CORNER)
set source $::env(VIEW_SOURCE)
set views  $::env(VIEW_DIR)

# Libraries of the corner, macros' typical views included
set libraries [dict create \
    slow    $::env(SLOW_LIB_FILES) \
    typical [concat $::env(TC_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS)] \
    fast    $::env(FAST_LIB_FILES)]

source $::env(PLATFORM_DIR)/liberty_suppressions.tcl
foreach lib [dict get $libraries $corner] {
    read_liberty $lib
}
read_db $source

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The functional SDC drives every input through BUFx4, the clock too,
# and write_timing_model would count that buffer into every arc. The
# views are written from a copy whose driving cell leaves the clock out.
set file [open $::env(VIEW_SDC)]
set text [read $file]
close $file
set count [regsub -all {(set_driving_cell [^\n]*)\[all_inputs\]} $text \
    {\1[all_inputs -no_clocks]} text]
if {$count != 1} {
    utl::error FLW 1001 "Expected one set_driving_cell on all inputs, found $count"
}
set view_sdc $views/link_port_$corner.sdc
set file [open $view_sdc w]
puts -nonewline $file $text
close $file

# A partition with a built tree is timed with propagated clocks, so that
# its views carry the insertion delay that the top's tree allows for
set built [regexp {^(4_cts|5_|6_)} [file tail $source]]
if {$built} { set ::clock_tree_built 1 }
read_sdc $view_sdc
if {$built} { set_propagated_clock [all_clocks] }

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Extracted wires of a routed partition, else placed estimates
set spef [file rootname $source].spef
if {$built && [file exists $spef]} {
    read_spef $spef
} else {
    source $::env(PLATFORM_DIR)/setRC.tcl
    estimate_parasitics -placement
}

# ----------------------------------------------------------------------
# Views
# ----------------------------------------------------------------------

set_clock_latency -source 0 [all_clocks]
write_timing_model -library_name link_port_$corner -cell_name link_port \
    $views/link_port_$corner.lib
if {$corner eq "slow"} {
    source [file join [file dirname [info script]] .. scripts abstract_lef.tcl]
    write_reserved_lef $views/link_port.lef
    write_supply_pieces $views/link_port.lef 1.2
}
report_checks -path_delay max -group_path_count 1 -format end
