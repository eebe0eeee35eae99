# ======================================================================
# test_nets.tcl    Test nets released for design-rule repair
# ======================================================================

# The functional SDC holds scan_en and test_mode at 0, and the resizer
# leaves constant nets alone, so scan_en would reach every SE pin of the
# top unbuffered. The case analysis is lifted for this step only, so that
# repair_design buffers both nets like any other. Later steps read the
# SDC afresh.
unset_case_analysis [get_ports {scan_en test_mode}]

# The partition columns' chain ends reach their scan_out pins down the
# spine
source [file join [file dirname [info script]] scan_feedthrough.tcl]
