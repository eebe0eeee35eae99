# ======================================================================
# post_pdn.tcl    M6 supply straps, then the port pins
# ======================================================================

source [file join [file dirname $::env(PDN_TCL)] m6_straps.tcl]
source [file join [file dirname $::env(PDN_TCL)] pin_place.tcl]
