# ======================================================================
# final_rc.tcl    Resistance of the M8 and M9 grid layers
# ======================================================================

# The platform gives M8 and M9 no resistance, so the final report's drop
# analysis stops (PSM-0021). The values are the extraction rules'.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# Nets that share an instance's name lose their parasitics in a SPEF
source [file join [file dirname [info script]] net_names.tcl]
