# ======================================================================
# netlist.tcl    Netlists and abstract LEF of a final layout
# ======================================================================

source [file join [file dirname [info script]] load_level.tcl]

# The plain netlist leaves out the physical-only cells, as the flow's
# 6_final.v does. The one with supplies keeps every instance.
write_verilog -remove_cells [find_physical_only_masters] $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

source [file join [file dirname [info script]] .. scripts abstract_lef.tcl]
write_reserved_lef $out/$design.lef

report_run
